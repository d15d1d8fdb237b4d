`timescale 1ns / 1ps

module scan_tb;

  // CHAINS, LENGTH and INVERTED as traced in the netlist
  `include "scan_chains.svh"

  localparam int MARGIN = 16;
  localparam real PERIOD_NS = 40.0;

  // Every chain sees all ones, all zeros and alternating bits, each for its
  // length plus the margin, then ones until the last alternating bit is out.
  function automatic logic stream_bit(int chain, int cycle);
    int span;
    span = LENGTH[chain] + MARGIN;
    if (cycle < span) return 1'b1;
    if (cycle < 2 * span) return 1'b0;
    if (cycle < 3 * span) return cycle % 2 == 0;
    return 1'b1;
  endfunction

  function automatic int run_cycles();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (4 * LENGTH[chain] + 3 * MARGIN > longest) longest = 4 * LENGTH[chain] + 3 * MARGIN;
    end
    return longest + 1;
  endfunction

  logic clk = 1'b0;
  always #(PERIOD_NS / 2.0) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  noatak_fex dut (
    .clk_core(clk),
    .clk_hk(clk),
    .rst_core_n(1'b1),
    .rst_hk_n(1'b1),
    .adc_data('0),
    .trig_valid(1'b0),
    .trig_time('0),
    .ro_data(),
    .ro_valid(),
    .ro_last(),
    .ro_ready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .pwr_sw_en(),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_mbist(1'b0),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out),
    .test_mbist_done(),
    .test_mbist_fail()
  );
`else
  fex_group dut (
    .clk_core(clk),
    .rst_n(1'b1),
    .adc_data('0),
    .ts_time('0),
    .cfg_strip('0),
    .tpl_req(1'b0),
    .tpl_strip('0),
    .tpl_addr('0),
    .tpl_data('0),
    .tpl_ack(),
    .raw_req_valid(1'b0),
    .raw_req_ring(1'b0),
    .raw_req_time('0),
    .raw_req_len('0),
    .raw_req_ready(),
    .raw_word_valid(),
    .raw_word_data(),
    .raw_word_ok(),
    .raw_word_last(),
    .hit_valid(),
    .hit_data(),
    .hit_lost(),
    .bist_en(1'b0),
    .bist_geom(1'b0),
    .bist_port(1'b0),
    .bist_op('0),
    .bist_addr('0),
    .bist_data(1'b0),
    .bist_clear(1'b0),
    .bist_pass(),
    .test_mode(1'b1),
    .test_scan_en(1'b1),
    .test_scan_in(scan_in),
    .test_scan_out(scan_out)
  );
`endif

  // shift
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic expected_bit [CHAINS];
  logic seen_bit [CHAINS];

  initial begin
    int cycles;
    int failed;
    cycles = run_cycles();
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end

    // The output is read just before the edge that shifts in bit c, so bit
    // c - LENGTH must stand there.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = stream_bit(chain, cycle - LENGTH[chain]) ^ INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
              expected_bit[chain] = expected;
              seen_bit[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] == 0 && compared[chain] > 3 * (LENGTH[chain] + MARGIN)) begin
        $display("PASS  chain %0d: %0d flops, ones, zeros and alternating bits out after exactly %0d cycles (%0d bits compared)",
                 chain, LENGTH[chain], LENGTH[chain], compared[chain]);
      end else begin
        failed++;
        $display("FAIL  chain %0d: %0d flops expected, %0d of %0d bits wrong, the first at cycle %0d (expected %b, seen %b)",
                 chain, LENGTH[chain], wrong[chain], compared[chain], first_wrong[chain], expected_bit[chain],
                 seen_bit[chain]);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
