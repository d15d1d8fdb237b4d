module hit_buffer
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TIME_BITS-1:0] now,
  input  logic bist_active,

  input  logic write_valid,
  input  logic [HIT_RECORD_BITS-1:0] write_record,

  input  logic merge_loss_valid,
  input  logic [TIME_BITS-1:0] merge_loss_time,

  input  logic read_request,
  input  logic [11:0] read_entry,
  output logic read_grant,
  output logic read_miss,
  output logic read_data_valid,
  output logic [HIT_RECORD_BITS-1:0] read_data,

  output logic [11:0] head_count,
  output logic [11:0] tail_count,
  output logic loss_valid,
  output logic [TIME_BITS-1:0] loss_time,

  input  logic bist_en,
  input  logic bist_port,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_addr,
  input  logic [31:0] bist_wdata,
  output logic [63:0] bist_rdata
);

endmodule
