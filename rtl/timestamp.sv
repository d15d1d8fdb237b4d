module timestamp
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [TIME_BITS-1:0] now
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

endmodule
