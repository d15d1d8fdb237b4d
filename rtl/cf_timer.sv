module cf_timer (
  input  logic clk,
  input  logic rst_n,

  input  logic start,
  input  logic [11:0] amplitude,
  input  logic [6:0] distance,
  input  logic [3:0] cf_fraction,

  input  logic signed [8:0][15:0] edge_residual,
  input  logic [8:1] edge_running,

  output logic fine_valid,
  output logic [5:0] fine
);

  // level and the lowest sample allowed
  logic search;
  logic [15:0] level;
  logic [3:0] lowest;

  // crossing
  logic [7:0] candidate;
  logic [7:0] chain;
  logic found_next;
  logic [2:0] index;
  logic signed [15:0] below_next;
  logic signed [15:0] above_next;
  logic crossing;
  logic found;
  logic [15:0] crossing_level;
  logic signed [15:0] below;
  logic signed [15:0] above;
  logic signed [21:0] excess;

  // divider, three quotient bits a stage
  logic divide;
  logic [21:0] numerator;
  logic [16:0] denominator;
  logic halfway;
  logic [16:0] remainder_high;
  logic [2:0] low_bits;
  logic [16:0] denominator_high;
  logic [2:0] quotient_high;
  logic [16:0] step_high [4];
  logic [16:0] shifted_high [3];
  logic [17:0] trial_high [3];
  logic [2:0] bits_high;
  logic [16:0] step_low [4];
  logic [16:0] shifted_low [3];
  logic [17:0] trial_low [3];
  logic [2:0] bits_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search <= 1'b0;
      level <= '0;
      lowest <= '0;
    end else begin
      search <= start;
      level <= 16'(amplitude) * 16'(cf_fraction);
      // samples up to the previous peak's + 4 are not searched
      lowest <= distance > 7'd12 ? 4'd0 : 4'(7'd13 - distance);
    end
  end

  // latest sample at or below the level, every later one running
  for (genvar i = 0; i < 8; i++) begin : g_candidate
    assign candidate[i] = 4'(i) >= lowest && $signed(edge_residual[8-i]) <= $signed({4'd0, level[15:4]});
    assign chain[i] = &edge_running[8-i:1];
  end

  always_comb begin
    found_next = 1'b0;
    index = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (candidate[i] && chain[i]) begin
        found_next = 1'b1;
        index = 3'(i);
      end
    end
    below_next = $signed(edge_residual[4'd8 - 4'(index)]);
    above_next = $signed(edge_residual[4'd7 - 4'(index)]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing <= 1'b0;
      found <= 1'b0;
      crossing_level <= '0;
      below <= '0;
      above <= '0;
    end else begin
      crossing <= search;
      found <= found_next;
      crossing_level <= level;
      below <= below_next;
      above <= above_next;
    end
  end

  // fine = floor(4 (level - 16 below) / (above - below))
  assign excess = $signed({6'd0, crossing_level}) - $signed({{2{below[15]}}, below, 4'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide <= 1'b0;
      numerator <= '0;
      denominator <= '0;
    end else begin
      divide <= crossing;
      numerator <= found ? 22'(excess <<< 2) : 22'd0;
      denominator <= found ? 17'($signed({above[15], above}) - $signed({below[15], below})) : 17'd1;
    end
  end

  // The numerator is below 64 times the denominator, so the partial
  // remainder stays below the denominator and every step is 17 bits wide.
  always_comb begin
    step_high[0] = {1'b0, numerator[21:6]};
    for (int b = 0; b < 3; b++) begin
      shifted_high[b] = {step_high[b][15:0], numerator[5-b]};
      trial_high[b] = {1'b0, shifted_high[b]} - {1'b0, denominator};
      bits_high[2-b] = !trial_high[b][17];
      step_high[b+1] = bits_high[2-b] ? trial_high[b][16:0] : shifted_high[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halfway <= 1'b0;
      remainder_high <= '0;
      low_bits <= '0;
      denominator_high <= '0;
      quotient_high <= '0;
    end else begin
      halfway <= divide;
      remainder_high <= step_high[3];
      low_bits <= numerator[2:0];
      denominator_high <= denominator;
      quotient_high <= bits_high;
    end
  end

  always_comb begin
    step_low[0] = remainder_high;
    for (int b = 0; b < 3; b++) begin
      shifted_low[b] = {step_low[b][15:0], low_bits[2-b]};
      trial_low[b] = {1'b0, shifted_low[b]} - {1'b0, denominator_high};
      bits_low[2-b] = !trial_low[b][17];
      step_low[b+1] = bits_low[2-b] ? trial_low[b][16:0] : shifted_low[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine <= '0;
    end else begin
      fine_valid <= halfway;
      fine <= {quotient_high, bits_low};
    end
  end

endmodule
