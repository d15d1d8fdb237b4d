module trigger_matcher
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TIME_BITS-1:0] now,
  input  logic run,
  input  logic [8:0] trig_pre,
  input  logic [9:0] trig_post,

  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,
  output logic trigger_accepted,
  output logic trigger_dropped,

  output logic raw_trigger_valid,
  output logic [TIME_BITS-1:0] raw_trigger_time,
  output logic [7:0] raw_trigger_number,
  input  logic raw_trigger_take,

  output logic read_request,
  output logic [11:0] read_entry,
  input  logic read_grant,
  input  logic read_miss,
  input  logic read_data_valid,
  input  logic [HIT_RECORD_BITS-1:0] read_data,
  input  logic [11:0] head_count,
  input  logic [11:0] tail_count,
  input  logic loss_valid,
  input  logic [TIME_BITS-1:0] loss_time,

  output logic item_valid,
  output logic [1:0] item_kind,
  output logic [HIT_RECORD_BITS-1:0] item_data,
  input  logic item_ready
);

endmodule
