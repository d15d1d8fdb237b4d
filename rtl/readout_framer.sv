module readout_framer
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic item_valid,
  input  logic [1:0] item_kind,
  input  logic [HIT_RECORD_BITS-1:0] item_data,
  output logic item_ready,

  input  logic block_valid,
  input  logic [31:0] block_data,
  input  logic block_last,
  output logic block_ready,

  input  logic trigger_dropped,

  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready
);

endmodule
