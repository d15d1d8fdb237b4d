`timescale 1ns / 1ps

module group_reset_tb;

  localparam int STRIPS = 2;
  localparam int STRIP_CFG_BITS = 79;
  localparam int HIT_BITS = 58;
  localparam int GROUP_MEMS = 3;

  logic clk_core;
  logic rst_n;
  logic [12*STRIPS-1:0] adc_data;
  logic [15:0] ts_time;
  logic [STRIP_CFG_BITS*STRIPS-1:0] cfg_strip;
  logic tpl_req;
  logic [1:0] tpl_strip;
  logic [5:0] tpl_addr;
  logic [63:0] tpl_data;
  wire tpl_ack;
  logic raw_req_valid;
  logic raw_req_ring;
  logic [15:0] raw_req_time;
  logic [4:0] raw_req_len;
  wire raw_req_ready;
  wire raw_word_valid;
  wire [29:0] raw_word_data;
  wire raw_word_ok;
  wire raw_word_last;
  wire hit_valid;
  wire [HIT_BITS-1:0] hit_data;
  wire hit_lost;
  logic bist_en;
  logic bist_geom;
  logic bist_port;
  logic [1:0] bist_op;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_clear;
  wire [GROUP_MEMS-1:0] bist_pass;
  logic test_mode;
  logic test_scan_en;
  logic [5:0] test_scan_in;
  wire [5:0] test_scan_out;

  initial begin
    clk_core = 1'b0;
    forever #3.125 clk_core = ~clk_core;
  end

  fex_group dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .adc_data(adc_data),
    .ts_time(ts_time),
    .cfg_strip(cfg_strip),
    .tpl_req(tpl_req),
    .tpl_strip(tpl_strip),
    .tpl_addr(tpl_addr),
    .tpl_data(tpl_data),
    .tpl_ack(tpl_ack),
    .raw_req_valid(raw_req_valid),
    .raw_req_ring(raw_req_ring),
    .raw_req_time(raw_req_time),
    .raw_req_len(raw_req_len),
    .raw_req_ready(raw_req_ready),
    .raw_word_valid(raw_word_valid),
    .raw_word_data(raw_word_data),
    .raw_word_ok(raw_word_ok),
    .raw_word_last(raw_word_last),
    .hit_valid(hit_valid),
    .hit_data(hit_data),
    .hit_lost(hit_lost),
    .bist_en(bist_en),
    .bist_geom(bist_geom),
    .bist_port(bist_port),
    .bist_op(bist_op),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_pass(bist_pass),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out)
  );

  int errors;
  string first_error;

  initial begin
    errors = 0;
    first_error = "";
  end

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 10)
      $display("BENCH FAIL %s (at %t)", message, $realtime);
  endfunction

  // tpl_ack, raw_req_ready, raw_word_valid, hit_valid, hit_lost and bist_pass
  // are known at every edge. The raw word with its check and last flag is
  // known while raw_word_valid is high, hit_data while hit_valid is high. The
  // scan outputs carry data flops outside shift and are not checked.
  logic armed;
  initial armed = 1'b0;

  always @(posedge clk_core or negedge clk_core)
    if (armed) begin
      if ($isunknown({tpl_ack, raw_req_ready, raw_word_valid, hit_valid, hit_lost}))
        fail($sformatf("control output unknown: tpl_ack %b raw_req_ready %b raw_word_valid %b hit_valid %b hit_lost %b",
                       tpl_ack, raw_req_ready, raw_word_valid, hit_valid, hit_lost));
      if ($isunknown(bist_pass))
        fail($sformatf("bist_pass %b is unknown", bist_pass));
      if (raw_word_valid === 1'b1 && $isunknown({raw_word_data, raw_word_ok, raw_word_last}))
        fail("raw word unknown while raw_word_valid is high");
      if (hit_valid === 1'b1 && $isunknown(hit_data))
        fail("hit_data unknown while hit_valid is high");
    end

  // the top's flops drive every input but adc_data, and hold their reset values
  task automatic drive_reset_inputs();
    cfg_strip = '0;
    tpl_req = 1'b0;
    tpl_strip = '0;
    tpl_addr = '0;
    tpl_data = '0;
    raw_req_valid = 1'b0;
    raw_req_ring = 1'b0;
    raw_req_time = '0;
    raw_req_len = '0;
    bist_en = 1'b0;
    bist_geom = 1'b0;
    bist_port = 1'b0;
    bist_op = '0;
    bist_addr = '0;
    bist_data = 1'b0;
    bist_clear = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    ts_time = '0;
    adc_data = 'x;
  endtask

  always @(posedge clk_core)
    if (rst_n === 1'b1)
      ts_time <= ts_time + 16'd1;

  initial begin
    rst_n = 1'b0;
    drive_reset_inputs();
    // the reset has acted once two edges have seen it
    repeat (2) @(posedge clk_core);
    armed = 1'b1;
    repeat (14) @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    adc_data = {STRIPS{12'd200}};
    repeat (500) @(posedge clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $error("%s", first_error);
    end
    $finish;
  end

endmodule
