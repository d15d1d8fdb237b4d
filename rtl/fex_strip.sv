module fex_strip
  import noatak_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // registered sample and its time
  input  logic [SAMPLE_BITS-1:0] sample,
  input  logic [TIME_BITS-1:0] sample_time,
  input  strip_cfg_t cfg,

  // template writes
  input  logic tpl_req,
  input  logic [5:0] tpl_addr,
  input  logic [63:0] tpl_data,
  output logic tpl_ack,

  // hit records, one-cycle strobes
  output logic hit_valid,
  output strip_hit_t hit,

  // samples and flags for the ring buffer, with their time
  output logic [SAMPLE_BITS-1:0] raw_sample,
  output raw_flags_t raw_flags,
  output logic [TIME_BITS-1:0] raw_time,

  // template memory bist
  input  logic bist_en,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [5:0] bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] bist_rdata
);

endmodule
