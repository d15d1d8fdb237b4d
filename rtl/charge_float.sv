module charge_float (
  input  logic clk,
  input  logic rst_n,

  input  logic signed [23:0] charge,
  output logic [15:0] packed_float
);

  logic sign_next;
  logic [23:0] magnitude_next;
  logic [5:0] digit_nonzero_next;
  logic [2:0] leading_next;

  logic sign;
  logic [23:0] magnitude;
  logic [2:0] leading;

  logic [2:0] guard;
  logic [2:0] sticky;
  logic [2:0] round_up;
  logic [2:0][12:0] rounded;
  logic [2:0] above;

  // magnitude and leading nonzero hex digit
  assign sign_next = charge < 0;
  assign magnitude_next = sign_next ? 24'(-charge) : 24'(charge);

  for (genvar d = 0; d < 6; d++) begin : g_digit
    assign digit_nonzero_next[d] = |magnitude_next[4*d +: 4];
  end

  always_comb begin
    leading_next = 3'd0;
    for (int d = 0; d < 6; d++) begin
      if (digit_nonzero_next[d]) begin
        leading_next = 3'(d);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sign <= 1'b0;
      magnitude <= '0;
      leading <= '0;
    end else begin
      sign <= sign_next;
      magnitude <= magnitude_next;
      leading <= leading_next;
    end
  end

  // Each of the three positions that drop digits is rounded before the
  // leading digit picks one, which keeps the rounding carry off the select.
  for (genvar i = 0; i < 3; i++) begin : g_round
    localparam int LOW = 4 * (i + 1);
    assign guard[i] = magnitude[LOW-1];
    assign sticky[i] = |magnitude[LOW-2:0];
    assign round_up[i] = guard[i] && (sticky[i] || magnitude[LOW]);
    assign rounded[i] = {1'b0, magnitude[LOW+11:LOW]} + 13'(round_up[i]);
  end

  // a carry out of the mantissa renormalizes by one digit
  assign above = leading + 3'd1;

  always_comb begin
    case (leading)
      3'd0: packed_float = {sign, leading, magnitude[3:0], 8'd0};
      3'd1: packed_float = {sign, leading, magnitude[7:0], 4'd0};
      3'd2: packed_float = {sign, leading, magnitude[11:0]};
      3'd3: packed_float = rounded[0][12] ? {sign, above, 12'h100} : {sign, leading, rounded[0][11:0]};
      3'd4: packed_float = rounded[1][12] ? {sign, above, 12'h100} : {sign, leading, rounded[1][11:0]};
      default: packed_float = rounded[2][12] ? {sign, above, 12'h100} : {sign, leading, rounded[2][11:0]};
    endcase
  end

endmodule
