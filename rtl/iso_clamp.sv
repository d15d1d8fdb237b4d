module iso_clamp
  import noatak_pkg::*;
(
  input  logic clamp_n,

  input  logic tpl_ack,
  input  logic raw_req_ready,
  input  logic raw_word_valid,
  input  logic [29:0] raw_word_data,
  input  logic raw_word_ok,
  input  logic raw_word_last,
  input  logic hit_valid,
  input  logic [GROUP_HIT_BITS-1:0] hit_data,
  input  logic hit_lost,
  input  logic [GROUP_MEMS-1:0] bist_pass,
  input  logic [SCAN_GROUP-1:0] scan_out,

  output logic tpl_ack_clamped,
  output logic raw_req_ready_clamped,
  output logic raw_word_valid_clamped,
  output logic [29:0] raw_word_data_clamped,
  output logic raw_word_ok_clamped,
  output logic raw_word_last_clamped,
  output logic hit_valid_clamped,
  output logic [GROUP_HIT_BITS-1:0] hit_data_clamped,
  output logic hit_lost_clamped,
  output logic [GROUP_MEMS-1:0] bist_pass_clamped,
  output logic [SCAN_GROUP-1:0] scan_out_clamped
);

  assign tpl_ack_clamped = tpl_ack & clamp_n;
  assign raw_req_ready_clamped = raw_req_ready & clamp_n;
  assign raw_word_valid_clamped = raw_word_valid & clamp_n;
  assign raw_word_data_clamped = raw_word_data & {30{clamp_n}};
  assign raw_word_ok_clamped = raw_word_ok & clamp_n;
  assign raw_word_last_clamped = raw_word_last & clamp_n;
  assign hit_valid_clamped = hit_valid & clamp_n;
  assign hit_data_clamped = hit_data & {GROUP_HIT_BITS{clamp_n}};
  assign hit_lost_clamped = hit_lost & clamp_n;
  assign bist_pass_clamped = bist_pass & {GROUP_MEMS{clamp_n}};
  assign scan_out_clamped = scan_out & {SCAN_GROUP{clamp_n}};

endmodule
