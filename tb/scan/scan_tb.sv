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
  localparam logic [11:0] REG_REVISION = 12'h00E;
  localparam int ACK_LIMIT = 64;

  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic test_scan_en = 1'b1;
  logic reg_req = 1'b0;
  logic [11:0] reg_addr = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;

  noatak_fex dut (
    .clk_core(clk),
    .clk_hk(clk),
    .rst_core_n(rst_n),
    .rst_hk_n(rst_n),
    .adc_data('0),
    .trig_valid(1'b0),
    .trig_time('0),
    .ro_data(),
    .ro_valid(),
    .ro_last(),
    .ro_ready(1'b0),
    .reg_req(reg_req),
    .reg_write(1'b0),
    .reg_addr(reg_addr),
    .reg_wdata('0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_sw_en(),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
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

`ifdef SCAN_TOP
  task automatic stop_run(string message);
    $display("BENCH FAIL %s", message);
    $display("SCAN FAIL %s", message);
    $error("%s", message);
    $finish;
  endtask

  // REVISION of the release, read from its file at run time
  logic [31:0] revision_value;

  function automatic logic blank(byte character);
    return character == " " || character == "\t" || character == "\r" || character == "\n";
  endfunction

  function automatic logic parse_hex_word(string word, output logic [31:0] value);
    byte digit;
    value = '0;
    if (word.len() != 8)
      return 1'b0;
    for (int i = 0; i < 8; i++) begin
      digit = word.getc(i);
      if (digit >= "0" && digit <= "9")
        value = {value[27:0], 4'(digit - "0")};
      else if (digit >= "a" && digit <= "f")
        value = {value[27:0], 4'(digit - "a" + 10)};
      else if (digit >= "A" && digit <= "F")
        value = {value[27:0], 4'(digit - "A" + 10)};
      else
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // The file holds one line of 8 hex digits, and may add blank lines and
  // lines that start with //. Anything else ends the run.
  task automatic read_revision_file();
    string path;
    string line;
    string word;
    string problem;
    int fd;
    int line_number;
    int values;
    int first;
    int last;
    path = "tests/release/revision.hex";
    void'($value$plusargs("revision_file=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0)
      stop_run({"revision file ", path, " cannot be opened"});

    problem = "";
    values = 0;
    line_number = 0;
    while (problem == "" && $fgets(line, fd) > 0) begin
      line_number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && blank(line.getc(first)))
        first++;
      while (last >= first && blank(line.getc(last)))
        last--;
      if (first > last)
        continue;
      word = line.substr(first, last);
      if (word.len() >= 2 && word.substr(0, 1) == "//")
        continue;
      values++;
      if (values > 1)
        problem = $sformatf("line %0d holds a second value", line_number);
      else if (!parse_hex_word(word, revision_value))
        problem = $sformatf("line %0d \"%s\" is not 8 hex digits", line_number, word);
    end
    $fclose(fd);
    if (problem == "" && values == 0)
      problem = "holds no value";
    if (problem != "")
      stop_run({"revision file ", path, ": ", problem});
    $display("REVISION expected %h, from %s", revision_value, path);
  endtask

  // After the shift, a REVISION read through the register port out of test
  // mode, from both resets, returns the release's value.
  task automatic read_revision(output string problem);
    int waited;
    @(negedge clk);
    test_scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    reg_addr = REG_REVISION;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      problem = $sformatf("REVISION after reset: no reg_ack in %0d cycles", ACK_LIMIT);
      return;
    end
    if (reg_rdata !== revision_value)
      problem = $sformatf("REVISION after reset: got %h, expected %h", reg_rdata, revision_value);
    else
      problem = "";
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b0 && problem == "")
      problem = "REVISION after reset: reg_ack stuck high";
  endtask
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
    string problem;
`ifdef SCAN_TOP
    read_revision_file();
`endif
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
    problem = "";
`ifdef SCAN_TOP
    read_revision(problem);
    if (problem == "")
      $display("PASS  REVISION reads %h after the shift", revision_value);
    else
      $display("BENCH FAIL %s", problem);
`endif
    if (failed == 0 && problem == "") begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains%s", failed, CHAINS, problem == "" ? "" : ", REVISION");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
