module raw_collect
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] raw_pre,
  input  logic [4:0] raw_len,
  input  logic [7:0] raw_mask,
  input  logic [TIME_BITS-1:0] now,
  input  logic [GROUPS-1:0] group_up,

  input  logic trigger_valid,
  input  logic [TIME_BITS-1:0] trigger_time,
  input  logic [7:0] trigger_number,
  output logic trigger_take,

  output logic [GROUPS-1:0] raw_req_valid,
  output logic [GROUPS-1:0] raw_req_ring,
  output logic [GROUPS*TIME_BITS-1:0] raw_req_time,
  output logic [GROUPS*5-1:0] raw_req_len,
  input  logic [GROUPS-1:0] raw_req_ready,
  input  logic [GROUPS-1:0] raw_word_valid,
  input  logic [GROUPS*30-1:0] raw_word_data,
  input  logic [GROUPS-1:0] raw_word_ok,
  input  logic [GROUPS-1:0] raw_word_last,

  output logic block_valid,
  output logic [31:0] block_data,
  output logic block_last,
  input  logic block_ready
);

endmodule
