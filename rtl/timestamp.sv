module timestamp
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic [TIME_BITS-1:0] now,
  output logic [GROUPS*TIME_BITS-1:0] group_time
);

endmodule
