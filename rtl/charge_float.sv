module charge_float (
  input  logic signed [23:0] charge,
  output logic [15:0] packed_float
);

  logic sign;
  logic [23:0] magnitude;
  logic [5:0] digit_nonzero;
  logic [2:0] leading;
  logic [11:0] mantissa;
  logic guard;
  logic sticky;
  logic round_up;
  logic [12:0] rounded;

  assign sign = charge < 0;
  assign magnitude = sign ? 24'(-charge) : 24'(charge);

  // leading nonzero hex digit, each digit ORed as a group of four
  for (genvar d = 0; d < 6; d++) begin : g_digit
    assign digit_nonzero[d] = |magnitude[4*d +: 4];
  end

  always_comb begin
    leading = 3'd0;
    for (int d = 0; d < 6; d++) begin
      if (digit_nonzero[d]) begin
        leading = 3'(d);
      end
    end
  end

  // three digits from the leading one, guard and sticky below them
  always_comb begin
    mantissa = magnitude[11:0];
    guard = 1'b0;
    sticky = 1'b0;
    case (leading)
      3'd0: mantissa = {magnitude[3:0], 8'd0};
      3'd1: mantissa = {magnitude[7:0], 4'd0};
      3'd2: mantissa = magnitude[11:0];
      3'd3: begin
        mantissa = magnitude[15:4];
        guard = magnitude[3];
        sticky = |magnitude[2:0];
      end
      3'd4: begin
        mantissa = magnitude[19:8];
        guard = magnitude[7];
        sticky = |magnitude[6:4] || digit_nonzero[0];
      end
      default: begin
        mantissa = magnitude[23:12];
        guard = magnitude[11];
        sticky = |magnitude[10:8] || digit_nonzero[1] || digit_nonzero[0];
      end
    endcase
  end

  // round to nearest even, a carry renormalizes by one digit
  assign round_up = guard && (sticky || mantissa[0]);
  assign rounded = {1'b0, mantissa} + 13'(round_up);

  always_comb begin
    if (rounded[12]) begin
      packed_float = {sign, leading + 3'd1, 12'h100};
    end else begin
      packed_float = {sign, leading, rounded[11:0]};
    end
  end

endmodule
