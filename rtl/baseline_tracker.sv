module baseline_tracker
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [SAMPLE_BITS-1:0] sample_held,
  input  logic enable_held,

  input  logic [11:0] pedestal,
  input  logic [2:0] baseline_shift,
  input  logic [11:0] baseline_threshold,
  input  logic [5:0] holdoff,
  input  logic [9:0] freeze_limit,

  output logic over_held,
  output logic signed [12:0] corrected
);

  localparam logic [9:0] COUNT_MAX = 10'd1023;

  logic [18:0] baseline;
  logic [5:0] hold;
  logic [9:0] run_count;
  logic [18:0] pedestal_scaled;
  logic [11:0] reference;
  logic signed [13:0] excess;
  logic over;
  logic [9:0] run_next;
  logic recovering;
  logic frozen;
  logic [18:0] scaled_sample;
  logic [18:0] leak;
  logic [12:0] rounded;
  logic baseline_load;
  logic baseline_clk;

  assign pedestal_scaled = {pedestal, 7'd0};

  // this sample against the baseline, registered with it
  assign reference = enable_held ? baseline[18:7] : pedestal;
  assign excess = $signed({2'b00, sample}) - $signed({2'b00, reference});
  assign over = excess > $signed({2'b00, baseline_threshold});

  // freeze and recovery of the held sample
  assign run_next = !over_held ? 10'd0 : run_count == COUNT_MAX ? COUNT_MAX : run_count + 10'd1;
  assign recovering = over_held && run_next > freeze_limit;
  assign frozen = !recovering && (over_held || hold != 6'd0);
  // B - (B >> shift) + (s x 128 >> shift), the sample term exact for shifts up to 7
  assign scaled_sample = {sample_held, 7'd0} >> baseline_shift;
  assign leak = baseline >> baseline_shift;

  assign rounded = 13'((20'(baseline) + 20'd64) >> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= '0;
      run_count <= '0;
      over_held <= 1'b0;
      corrected <= '0;
    end else begin
      over_held <= over;
      corrected <= 13'($signed({2'b00, sample_held}) - $signed({1'b0, rounded}));
      if (!enable_held) begin
        hold <= '0;
        run_count <= '0;
      end else begin
        run_count <= run_next;
        hold <= over_held ? holdoff : hold != 6'd0 ? hold - 6'd1 : 6'd0;
      end
    end
  end

  // baseline, held while frozen
  assign baseline_load = !enable_held || !frozen;

  clock_gate u_baseline_gate (
    .clk(clk),
    .enable(baseline_load || !rst_n),
    .test_enable(test_mode),
    .gated_clk(baseline_clk)
  );

  always_ff @(posedge baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (!enable_held) begin
      baseline <= pedestal_scaled;
    end else if (!frozen) begin
      baseline <= baseline - leak + scaled_sample;
    end
  end

endmodule
