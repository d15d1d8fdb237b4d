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

  logic [1:0] low_nonzero;
  logic [11:0] mantissa;
  logic guard;
  logic sticky;
  logic round_up;
  logic [12:0] rounded;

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

  // three digits from the leading one, guard and sticky below them
  assign low_nonzero[0] = |magnitude[3:0];
  assign low_nonzero[1] = |magnitude[7:4];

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
        sticky = |magnitude[6:4] || low_nonzero[0];
      end
      default: begin
        mantissa = magnitude[23:12];
        guard = magnitude[11];
        sticky = |magnitude[10:8] || low_nonzero[1] || low_nonzero[0];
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
