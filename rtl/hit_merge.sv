module hit_merge
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [TIME_BITS-1:0] now,
  input  logic run,
  input  logic [GROUPS-1:0] group_up,

  input  logic [GROUPS-1:0] group_hit_valid,
  input  logic [GROUPS*GROUP_HIT_BITS-1:0] group_hit_data,
  input  logic [GROUPS-1:0] group_hit_lost,

  output logic write_valid,
  output logic [HIT_RECORD_BITS-1:0] write_record,

  output logic loss_valid,
  output logic [TIME_BITS-1:0] loss_time,

  output logic [3:0] lost_count,
  output logic hit_written
);

endmodule
