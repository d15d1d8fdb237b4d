module noatak_fex
  import noatak_pkg::*;
(
  input  logic clk_core,
  input  logic clk_hk,
  input  logic rst_core_n,
  input  logic rst_hk_n,

  input  logic [SAMPLE_BITS*CHANNELS-1:0] adc_data,

  input  logic trig_valid,
  input  logic [TIME_BITS-1:0] trig_time,

  output logic [31:0] ro_data,
  output logic ro_valid,
  output logic ro_last,
  input  logic ro_ready,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  output logic pwr_sw_en,

  input  logic test_mode,
  input  logic test_scan_en,
  input  logic test_mbist,
  input  logic [SCAN_CHAINS-1:0] test_scan_in,
  output logic [SCAN_CHAINS-1:0] test_scan_out,
  output logic test_mbist_done,
  output logic test_mbist_fail
);

endmodule
