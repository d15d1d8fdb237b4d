module pole_zero_filter (
  input  logic clk,
  input  logic rst_n,

  input  logic signed [12:0] corrected,
  input  logic corrected_running,
  input  logic corrected_saturated,
  input  logic [7:0] pz_k,

  output logic signed [14:0] deconvolved,
  output logic deconvolved_running,
  output logic deconvolved_saturated
);

  logic signed [12:0] current;
  logic current_running;
  logic signed [20:0] product;
  logic signed [12:0] scaled;

  assign product = $signed({1'b0, pz_k}) * current + 21'sd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= '0;
      current_running <= 1'b0;
      scaled <= '0;
      deconvolved_running <= 1'b0;
      deconvolved_saturated <= 1'b0;
    end else begin
      current <= corrected;
      current_running <= corrected_running;
      scaled <= 13'(product >>> 8);
      deconvolved_running <= corrected_running && current_running;
      deconvolved_saturated <= corrected_saturated;
    end
  end

  assign deconvolved = 15'(current) - 15'(scaled);

endmodule
