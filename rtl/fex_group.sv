module fex_group
  import noatak_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,

  input  logic [SAMPLE_BITS*STRIPS-1:0] adc_data,
  input  logic [TIME_BITS-1:0] ts_time,

  input  logic [STRIP_CFG_BITS*STRIPS-1:0] cfg_strip,

  input  logic tpl_req,
  input  logic [1:0] tpl_strip,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  input  logic raw_req_valid,
  input  logic raw_req_ring,
  input  logic [TIME_BITS-1:0] raw_req_time,
  input  logic [4:0] raw_req_len,
  output logic raw_req_ready,
  output logic raw_word_valid,
  output logic [29:0] raw_word_data,
  output logic raw_word_ok,
  output logic raw_word_last,

  output logic hit_valid,
  output logic [GROUP_HIT_BITS-1:0] hit_data,
  output logic hit_lost,

  input  logic bist_en,
  input  logic bist_geom,
  input  logic bist_port,
  input  logic [1:0] bist_op,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_clear,
  output logic [GROUP_MEMS-1:0] bist_pass,

  input  logic test_mode,
  input  logic test_scan_en,
  input  logic [SCAN_GROUP-1:0] test_scan_in,
  output logic [SCAN_GROUP-1:0] test_scan_out
);

endmodule
