`timescale 1ns / 1ps

module netsim_tb;

  localparam int CHANNELS = 8;
  localparam int GROUPS = 4;
  localparam int GROUP_MEMS = 3;
  localparam int TOP_MEMS = 2;
  localparam int SCAN_CHAINS = 29;
  localparam int GROUP_SCAN_BITS = 24;

  // registers
  localparam logic [11:0] PWR_CTRL = 12'hF00;
  localparam logic [11:0] PWR_RAMP = 12'hF01;
  localparam logic [11:0] PWR_STATUS = 12'hF02;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] TPL_ADDR = 12'h005;
  localparam logic [11:0] TPL_DATA_LOW = 12'h006;
  localparam logic [11:0] TPL_DATA_HIGH = 12'h007;
  localparam logic [11:0] TPL_VALID = 12'h008;
  localparam logic [11:0] DROPPED_TRIGGERS = 12'h00A;
  localparam logic [11:0] BIST_PASS = 12'h00D;
  localparam logic [11:0] REG_REVISION = 12'h00E;

  localparam logic [31:0] ID_VALUE = 32'h4E464558;
  localparam logic [31:0] POWER_ON = 32'h0C;
  localparam logic [31:0] POWER_OFF = 32'h30;
  localparam logic [31:0] ALL_PASS = 32'h3FFF;
  localparam int RAMP_CYCLES = 16;
  localparam int BIST_CYCLES = 5780;

  // clocks
  real period_ns;
  real hk_phase_ns;
  logic clk_core;
  logic clk_hk;

  initial begin
    period_ns = 6.25;
    hk_phase_ns = 7.0;
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_hk = 1'b0;
    #(hk_phase_ns);
    forever #25 clk_hk = ~clk_hk;
  end

  // dut
  logic rst_core_n;
  logic rst_hk_n;
  logic [12*CHANNELS-1:0] adc_data;
  logic trig_valid;
  logic [15:0] trig_time;
  wire [31:0] ro_data;
  wire ro_valid;
  wire ro_last;
  logic ro_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire pwr_sw_en;
  logic test_mode;
  logic test_scan_en;
  logic test_mbist;
  logic [SCAN_CHAINS-1:0] test_scan_in;
  wire [SCAN_CHAINS-1:0] test_scan_out;
  wire test_mbist_done;
  wire test_mbist_fail;

  noatak_fex dut (
    .clk_core(clk_core),
    .clk_hk(clk_hk),
    .rst_core_n(rst_core_n),
    .rst_hk_n(rst_hk_n),
    .adc_data(adc_data),
    .trig_valid(trig_valid),
    .trig_time(trig_time),
    .ro_data(ro_data),
    .ro_valid(ro_valid),
    .ro_last(ro_last),
    .ro_ready(ro_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .pwr_sw_en(pwr_sw_en),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_mbist(test_mbist),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  // verdict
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
    if (errors <= 20)
      $display("BENCH FAIL %s (at %t)", message, $realtime);
  endfunction

  function automatic void check(logic condition, string message);
    if (condition !== 1'b1)
      fail(message);
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $error("%s", first_error);
    end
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
    if (fd == 0) begin
      fail({"revision file ", path, " cannot be opened"});
      finish_run();
    end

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
    if (problem != "") begin
      fail({"revision file ", path, ": ", problem});
      finish_run();
    end
    $display("REVISION expected %h, from %s", revision_value, path);
  endtask

  // time base: the time stamp reads 0 after the second clk_core edge that sees rst_core_n high
  longint core_cycle;
  longint ts_zero_cycle;
  int release_edges;
  logic core_in_reset;

  initial begin
    core_cycle = 0;
    ts_zero_cycle = 0;
    release_edges = 0;
    core_in_reset = 1'b1;
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      release_edges <= 0;
      core_in_reset <= 1'b1;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
      if (release_edges == 1) begin
        ts_zero_cycle <= core_cycle + 1;
        core_in_reset <= 1'b0;
      end
    end
  end

  function automatic longint now_time();
    return core_cycle - ts_zero_cycle;
  endfunction

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // X and Z on the outputs
  //
  // ro_valid, ro_last, reg_ack, pwr_sw_en and the BIST outputs are known at
  // every edge. ro_data is known while ro_valid is high, and reg_rdata while
  // reg_ack acknowledges a read. The scan outputs show the last flop of each
  // chain, which is often a data flop without reset, so outside shift they
  // are checked only while pwr_sw_en is low: the clamps must then hold the
  // group bits at 0.
  logic outputs_armed;
  logic [SCAN_CHAINS-1:0] scan_checked;
  int unknown_reports;

  initial begin
    outputs_armed = 1'b0;
    unknown_reports = 0;
  end

  function automatic void report_unknown(string what);
    unknown_reports++;
    fail($sformatf("%s is unknown", what));
  endfunction

  task automatic check_outputs();
    if ($isunknown(ro_valid))
      report_unknown("ro_valid");
    if ($isunknown(ro_last))
      report_unknown("ro_last");
    if ($isunknown(reg_ack))
      report_unknown("reg_ack");
    if ($isunknown(pwr_sw_en))
      report_unknown("pwr_sw_en");
    if ($isunknown(test_mbist_done))
      report_unknown("test_mbist_done");
    if ($isunknown(test_mbist_fail))
      report_unknown("test_mbist_fail");
    if (ro_valid === 1'b1 && $isunknown(ro_data))
      report_unknown($sformatf("link word %h", ro_data));
    if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata))
      report_unknown("reg_rdata of a read");
    scan_checked = '0;
    if (pwr_sw_en === 1'b0)
      scan_checked[GROUP_SCAN_BITS-1:0] = '1;
    if ($isunknown(test_scan_out & scan_checked))
      report_unknown($sformatf("test_scan_out %b with the groups off", test_scan_out));
  endtask

  always @(posedge clk_core or negedge clk_core)
    if (outputs_armed && unknown_reports < 10)
      check_outputs();

  // inputs
  logic [12*CHANNELS-1:0] idle_samples;
  initial idle_samples = {CHANNELS{12'd200}};

  task automatic drive_idle_inputs();
    trig_valid = 1'b0;
    trig_time = '0;
    ro_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist = 1'b0;
    test_scan_in = '0;
    adc_data = idle_samples;
  endtask

  // power-on: both resets together for 200 ns, the core one released last
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_hk_n = 1'b0;
    drive_idle_inputs();
    repeat (4) @(posedge clk_hk);
    #3;
    rst_hk_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    wait (core_in_reset == 1'b0);
    repeat (3) @(posedge clk_hk);
  endtask

  // register port, four-phase
  logic reg_busy;
  initial reg_busy = 1'b0;

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    while (reg_busy)
      @(posedge clk_hk);
    reg_busy = 1'b1;
    rdata = '0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;

    waited = 0;
    do begin
      @(posedge clk_hk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 400);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    rdata = reg_rdata;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      @(posedge clk_hk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 400);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %h", addr));
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      fail($sformatf("%s: got %h, expected %h", what, data, expected));
  endtask

  // power sequence
  task automatic wait_power_status(input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(PWR_STATUS, status);
      polls++;
    end while ((status & 32'h3F) != value && polls < 200);
    if ((status & 32'h3F) != value)
      fail($sformatf("power status %h never reached %s", status, what));
  endtask

  task automatic wait_groups(input logic up);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[0] !== up && polls < 200);
    if (status[0] !== up)
      fail($sformatf("STATUS groups up never reached %0d", up));
  endtask

  // Unpowered groups. Every output port of the four instances is forced to X
  // while VDD_SW is off or ramping, and from the point where the top has
  // stopped reading the groups in a power-down. The groups share VDD_SW, so
  // all four go down together.
  logic groups_forced;
  initial groups_forced = 1'b0;

  `define FORCE_GROUP(group) \
    force dut.group.tpl_ack = 1'bx; \
    force dut.group.raw_req_ready = 1'bx; \
    force dut.group.raw_word_valid = 1'bx; \
    force dut.group.raw_word_data = 'x; \
    force dut.group.raw_word_ok = 1'bx; \
    force dut.group.raw_word_last = 1'bx; \
    force dut.group.hit_valid = 1'bx; \
    force dut.group.hit_data = 'x; \
    force dut.group.hit_lost = 1'bx; \
    force dut.group.bist_pass = 'x; \
    force dut.group.test_scan_out = 'x;

  `define RELEASE_GROUP(group) \
    release dut.group.tpl_ack; \
    release dut.group.raw_req_ready; \
    release dut.group.raw_word_valid; \
    release dut.group.raw_word_data; \
    release dut.group.raw_word_ok; \
    release dut.group.raw_word_last; \
    release dut.group.hit_valid; \
    release dut.group.hit_data; \
    release dut.group.hit_lost; \
    release dut.group.bist_pass; \
    release dut.group.test_scan_out;

  task automatic force_groups();
    `FORCE_GROUP(u_group0)
    `FORCE_GROUP(u_group1)
    `FORCE_GROUP(u_group2)
    `FORCE_GROUP(u_group3)
    groups_forced = 1'b1;
  endtask

  task automatic release_groups();
    `RELEASE_GROUP(u_group0)
    `RELEASE_GROUP(u_group1)
    `RELEASE_GROUP(u_group2)
    `RELEASE_GROUP(u_group3)
    groups_forced = 1'b0;
  endtask

  // The names of the memory macros in fex_group and of the clamp state in
  // noatak_fex differ between the RTL and a netlist, so a netlist run takes
  // them from a header that is traced from its netlists.
`ifdef RTL
  `define TEMPLATE0_MACRO strip[0].u_strip.u_splitter.u_memory.u_macro
  `define TEMPLATE1_MACRO strip[1].u_strip.u_splitter.u_memory.u_macro
  `define RING_MACRO ring[0].u_ring.u_sram.u_macro
  `define CLAMP_STATE u_power_seq.clamped
`else
  `include "netsim_names.svh"
`endif

  // The memory contents are lost with VDD_SW, so every word of the group
  // memories is set to X while the groups are off.
  `define TEMPLATE0(GROUP) dut.GROUP.`TEMPLATE0_MACRO .i_SRAM_1P_behavioral_bm_bist.memory
  `define TEMPLATE1(GROUP) dut.GROUP.`TEMPLATE1_MACRO .i_SRAM_1P_behavioral_bm_bist.memory
  `define RING(GROUP) dut.GROUP.`RING_MACRO .i_SRAM_2P_behavioral_bm_bist.mem_arr

  `define WIPE_GROUP(GROUP) \
    for (int word = 0; word < 64; word++) begin \
      `TEMPLATE0(GROUP)[word] = 'x; \
      `TEMPLATE1(GROUP)[word] = 'x; \
    end \
    for (int word = 0; word < 256; word++) \
      `RING(GROUP)[word] = 'x;

  // The stuck-bit memory has no such array, so a run with it cannot wipe.
  task automatic wipe_group_memories();
`ifdef STUCK_MEMORY
    fail("memories cannot be wiped with the stuck-bit memory in place");
`else
    `WIPE_GROUP(u_group0)
    `WIPE_GROUP(u_group1)
    `WIPE_GROUP(u_group2)
    `WIPE_GROUP(u_group3)
`endif
  endtask

  // The ramp ends PWR_RAMP clk_hk cycles after pwr_sw_en rises, when the
  // group reset request falls and VDD_SW is within range.
  int ramp_cycles;
  initial ramp_cycles = RAMP_CYCLES;

  always @(posedge pwr_sw_en)
    if (groups_forced) begin
      repeat (ramp_cycles) @(posedge clk_hk);
      release_groups();
    end

  task automatic power_up_groups();
    reg_write_word(PWR_RAMP, ramp_cycles);
    reg_write_word(PWR_CTRL, 32'd1);
    wait_power_status(POWER_ON, "on");
    check(pwr_sw_en === 1'b1, "pwr_sw_en low after power-up");
    check(!groups_forced, "groups still forced after power-up");
    wait_groups(1'b1);
  endtask

  // The up flag falls at the clk_hk edge after the one that raises the
  // acknowledge of the PWR_CTRL write, and the clamps engage four edges later.
  // The outputs are forced from there on, while VDD_SW is still on.
  task automatic power_down_groups();
    fork
      reg_write_word(PWR_CTRL, 32'd0);
      begin
        @(posedge reg_ack);
        repeat (5) @(posedge clk_hk);
        #1;
        check(pwr_sw_en === 1'b1, "pwr_sw_en fell before the clamps engaged");
        force_groups();
      end
    join
    wait_power_status(POWER_OFF, "off");
    check(pwr_sw_en === 1'b0, "pwr_sw_en high after power-down");
    wipe_group_memories();
    wait_groups(1'b0);
  endtask

  // case vectors
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_WORDS = 4096;
  localparam int INFO_LIMIT = 9;

  string case_name;
  logic [31:0] case_info [0:15];
  logic [12*CHANNELS-1:0] sample_mem [0:MAX_SAMPLES-1];
  logic [47:0] trigger_mem [0:255];
  logic [35:0] frame_mem [0:MAX_WORDS-1];
  logic [35:0] raw_mem [0:MAX_WORDS-1];
  logic [43:0] setup_mem [0:63];
  logic [79:0] template_mem [0:255];
  int sample_count;
  int trigger_count;
  int frame_word_count;
  int raw_word_count;
  int setup_count;
  int template_count;

  function automatic string case_file(string part);
    return {"tests/cases/top/", case_name, "/", part, ".hex"};
  endfunction

  task automatic load_case(input string name);
    int fd;
    case_name = name;
    fd = $fopen(case_file("case"), "r");
    if (fd == 0) begin
      fail({"missing case file ", case_file("case")});
      finish_run();
    end
    $fclose(fd);
    $readmemh(case_file("case"), case_info);
    sample_count = case_info[0];
    trigger_count = case_info[1];
    frame_word_count = case_info[2];
    raw_word_count = case_info[3];
    setup_count = case_info[4];
    template_count = case_info[5];
    if (sample_count == 0 || sample_count > MAX_SAMPLES || frame_word_count > MAX_WORDS || raw_word_count > MAX_WORDS) begin
      fail({"case too large for this bench: ", name});
      finish_run();
    end
    $readmemh(case_file("adc"), sample_mem);
    $readmemh(case_file("triggers"), trigger_mem);
    $readmemh(case_file("frames"), frame_mem);
    $readmemh(case_file("raw"), raw_mem);
    $readmemh(case_file("setup"), setup_mem);
    $readmemh(case_file("templates"), template_mem);
    idle_samples = sample_mem[0];
  endtask

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++)
      reg_write_word(setup_mem[i][43:32], setup_mem[i][31:0]);
  endtask

  function automatic logic [CHANNELS-1:0] template_channels();
    logic [CHANNELS-1:0] channels;
    channels = '0;
    for (int i = 0; i < template_count; i++)
      channels[template_mem[i][79:76]] = 1'b1;
    return channels;
  endfunction

  task automatic load_templates();
    logic [31:0] low;
    for (int i = 0; i < template_count; i++) begin
      reg_write_word(TPL_ADDR, {22'd0, template_mem[i][73:64]});
      if (i == 0 || template_mem[i][31:0] != low)
        reg_write_word(TPL_DATA_LOW, template_mem[i][31:0]);
      low = template_mem[i][31:0];
      reg_write_word(TPL_DATA_HIGH, template_mem[i][63:32]);
    end
    reg_write_word(TPL_VALID, 32'(template_channels()));
  endtask

  // stimulus
  logic case_playing;
  longint case_origin;
  int trigger_next;
  logic manual_trigger;
  logic [15:0] manual_time;

  initial begin
    case_playing = 1'b0;
    manual_trigger = 1'b0;
    trigger_next = 0;
  end

  always @(posedge clk_core) begin
    longint index;
    logic [47:0] trigger;
    index = core_cycle + 1 - ts_zero_cycle - case_origin;
    if (!case_playing)
      adc_data <= idle_samples;
    else if (index < 0)
      adc_data <= sample_mem[0];
    else if (index < sample_count)
      adc_data <= sample_mem[index];
    else
      adc_data <= sample_mem[sample_count-1];

    trig_valid <= 1'b0;
    if (manual_trigger) begin
      trig_valid <= 1'b1;
      trig_time <= manual_time;
      manual_trigger = 1'b0;
    end else if (case_playing && trigger_next < trigger_count) begin
      trigger = trigger_mem[trigger_next];
      if (index == longint'(trigger[47:16])) begin
        trig_valid <= 1'b1;
        trig_time <= trigger[15:0] + 16'(case_origin);
        trigger_next <= trigger_next + 1;
      end
    end
  end

  // link monitor
  logic [31:0] frame_words [$];
  logic [31:0] block_words [$];
  logic frame_open;
  logic block_open;
  logic high_pending;
  logic scoring;
  int frames_seen;
  int blocks_seen;
  int records_seen;
  int frame_expect_word;
  int raw_expect_word;
  int triggers_accepted;
  longint score_time_offset;
  int score_trigger_offset;

  initial begin
    frame_open = 1'b0;
    block_open = 1'b0;
    high_pending = 1'b0;
    scoring = 1'b0;
    frames_seen = 0;
    blocks_seen = 0;
    records_seen = 0;
    triggers_accepted = 0;
  end

  always @(posedge clk_core)
    if (outputs_armed && !core_in_reset && ro_valid === 1'b1 && ro_ready === 1'b1)
      take_word(ro_data, ro_last);

  function automatic void take_word(logic [31:0] word, logic last);
    case (word[31:30])
      2'b00: begin
        if (word[29:28] == 2'b00) begin
          if (frame_open)
            fail("frame header inside a frame");
          frame_open = 1'b1;
          frame_words.delete();
          frame_words.push_back(word);
        end else if (word[29:28] == 2'b01) begin
          if (!frame_open || high_pending || !last)
            fail($sformatf("frame trailer %h out of place", word));
          frame_words.push_back(word);
          frame_open = 1'b0;
          frame_done();
        end else if (word[29:28] == 2'b10) begin
          if (block_open || high_pending)
            fail($sformatf("raw header %h out of place", word));
          block_open = 1'b1;
          block_words.delete();
          block_words.push_back(word);
          if (last) begin
            block_open = 1'b0;
            block_done();
          end
        end else
          fail($sformatf("control word of unknown kind %h", word));
      end
      2'b01: begin
        if (!frame_open || high_pending || last)
          fail("hit high word out of place");
        high_pending = 1'b1;
        frame_words.push_back(word);
      end
      2'b10: begin
        if (!high_pending || last)
          fail("hit low word out of place");
        high_pending = 1'b0;
        frame_words.push_back(word);
      end
      default: begin
        if (!block_open || high_pending)
          fail("raw word out of place");
        block_words.push_back(word);
        if (last) begin
          block_open = 1'b0;
          block_done();
        end
      end
    endcase
  endfunction

  // expected words count time from the case's first sample and triggers from the case's first
  function automatic logic [31:0] shift_word(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (word[31:30] == 2'b00) begin
      result[27:20] = word[27:20] + score_trigger_offset[7:0];
      if (word[29:28] != 2'b01)
        result[15:0] = word[15:0] + score_time_offset[15:0];
    end else if (word[31:30] == 2'b01)
      result[25:10] = word[25:10] + score_time_offset[15:0];
    return result;
  endfunction

  function automatic string describe_record(logic [63:0] record);
    return $sformatf("ch %0d t %0d.%0d q %h a %0d flags %b", record[61:58], record[57:42], record[41:36],
                     record[29:14], record[13:2], {record[35:32], record[1:0]});
  endfunction

  function automatic void frame_done();
    logic [31:0] header;
    logic [31:0] trailer;
    logic [31:0] expected_header;
    logic [31:0] expected_trailer;
    logic [63:0] got [$];
    logic [63:0] wanted [$];
    int position;
    string label;

    header = frame_words[0];
    trailer = frame_words[$];
    frames_seen++;
    records_seen += (frame_words.size() - 2) / 2;
    if (trailer[8:0] != (frame_words.size() - 2) / 2)
      fail($sformatf("trailer %h counts a different number of records", trailer));
    if (!scoring)
      return;

    label = $sformatf("frame of trigger %0d", header[27:20]);
    if (frame_expect_word >= frame_word_count) begin
      fail({label, " beyond the expected frames"});
      return;
    end
    expected_header = shift_word(frame_mem[frame_expect_word][31:0]);
    position = frame_expect_word + 1;
    while (position < frame_word_count && frame_mem[position][31:30] != 2'b00) begin
      wanted.push_back({shift_word(frame_mem[position][31:0]), frame_mem[position + 1][31:0]});
      position += 2;
    end
    expected_trailer = shift_word(frame_mem[position][31:0]);
    frame_expect_word = position + 1;

    if (header !== expected_header)
      fail($sformatf("%s: header %h, expected %h", label, header, expected_header));
    if (trailer !== expected_trailer)
      fail($sformatf("%s: trailer %h, expected %h", label, trailer, expected_trailer));
    for (int i = 1; i + 1 < frame_words.size(); i += 2)
      got.push_back({frame_words[i], frame_words[i + 1]});
    got.sort();
    wanted.sort();
    for (int i = 0; i < got.size() || i < wanted.size(); i++) begin
      if (i >= wanted.size()) begin
        fail($sformatf("%s holds an unexpected record %s", label, describe_record(got[i])));
        break;
      end else if (i >= got.size() || got[i] !== wanted[i]) begin
        fail($sformatf("%s lacks record %s", label, describe_record(wanted[i])));
        break;
      end
    end
  endfunction

  function automatic void block_done();
    logic [31:0] expected_header;
    int length;
    string label;

    blocks_seen++;
    if (!scoring)
      return;
    label = $sformatf("raw block of trigger %0d ring %0d", block_words[0][27:20], block_words[0][19:17]);
    if (raw_expect_word >= raw_word_count) begin
      fail({label, " beyond the expected blocks"});
      return;
    end
    expected_header = shift_word(raw_mem[raw_expect_word][31:0]);
    length = 1;
    while (raw_expect_word + length < raw_word_count && raw_mem[raw_expect_word + length][31:30] == 2'b11)
      length++;
    if (block_words[0] !== expected_header)
      fail($sformatf("%s: header %h, expected %h", label, block_words[0], expected_header));
    if (block_words.size() != length)
      fail($sformatf("%s: %0d words, expected %0d", label, block_words.size(), length));
    for (int i = 1; i < block_words.size() && i < length; i++)
      if (block_words[i] !== raw_mem[raw_expect_word + i][31:0]) begin
        fail($sformatf("%s word %0d: %h, expected %h", label, i, block_words[i], raw_mem[raw_expect_word + i][31:0]));
        break;
      end
    raw_expect_word += length;
  endfunction

  // a case played from a time stamp a little ahead, every frame and raw block compared
  task automatic run_case();
    int waited;
    int frames_before;
    int blocks_before;
    reg_write_word(REG_CTRL, 32'd1);
    @(posedge clk_core);
    case_origin = now_time() + 32;
    trigger_next = 0;
    frame_expect_word = 0;
    raw_expect_word = 0;
    score_time_offset = case_origin;
    score_trigger_offset = triggers_accepted;
    frames_before = frames_seen;
    blocks_before = blocks_seen;
    records_seen = 0;
    scoring = 1'b1;
    case_playing = 1'b1;

    waited = 0;
    while ((frame_expect_word < frame_word_count || raw_expect_word < raw_word_count
            || trigger_next < trigger_count) && waited < case_info[INFO_LIMIT]) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= case_info[INFO_LIMIT])
      fail($sformatf("case %s stalled at %0d of %0d frame words and %0d of %0d raw words", case_name,
                     frame_expect_word, frame_word_count, raw_expect_word, raw_word_count));
    wait_core_cycles(64);
    scoring = 1'b0;
    case_playing = 1'b0;
    triggers_accepted += trigger_count;
    check(frames_seen - frames_before == trigger_count,
          $sformatf("%0d frames for the %0d triggers of case %s", frames_seen - frames_before, trigger_count, case_name));
    $display("case %s: %0d frames, %0d records, %0d raw blocks compared", case_name, frames_seen - frames_before,
             records_seen, blocks_seen - blocks_before);
  endtask

  // triggers while the groups are off: frames without records, raw blocks closed empty
  task automatic trigger_while_off(input int count);
    int frames_before;
    int blocks_before;
    frames_before = frames_seen;
    blocks_before = blocks_seen;
    for (int i = 0; i < count; i++) begin
      @(posedge clk_core);
      manual_time = 16'(now_time() - 40);
      manual_trigger = 1'b1;
      wait_core_cycles(300);
    end
    wait_core_cycles(200);
    triggers_accepted += count;
    check(frames_seen - frames_before == count, $sformatf("%0d frames for %0d triggers with the groups off",
                                                          frames_seen - frames_before, count));
    check(blocks_seen - blocks_before == 2 * count, $sformatf("%0d raw blocks for %0d triggers with the groups off",
                                                              blocks_seen - blocks_before, count));
  endtask

  // The fault run of the power check releases every clamp. Synthesis may
  // keep the clamp state inverted, so the run takes the level that the state
  // holds after the power-on reset, with the clamps engaged, and forces the
  // other one.
  task automatic apply_fault();
`ifdef FAULT_CLAMP
    logic engaged;
    engaged = dut.`CLAMP_STATE;
    if (engaged === 1'b1)
      force dut.`CLAMP_STATE = 1'b0;
    else if (engaged === 1'b0)
      force dut.`CLAMP_STATE = 1'b1;
    else
      fail("clamp state unknown after the power-on reset");
    $display("fault: clamps held off");
`endif
  endtask

  // power-down and power-up
  task automatic test_power();
    read_revision_file();
    force_groups();
    power_on_reset();
    outputs_armed = 1'b1;
    apply_fault();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_REVISION, revision_value, "REVISION");
    check(groups_forced, "groups not forced after power-on");
    wait_core_cycles(400);

    power_up_groups();
    load_case("power_up");
    apply_setup();
    load_templates();
    run_case();

    power_down_groups();
    check(groups_forced, "groups not forced after power-down");
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID after power-down");
    trigger_while_off(4);

    power_up_groups();
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID after power-up");
    load_templates();
    run_case();
    reg_expect(DROPPED_TRIGGERS, 32'd0, "DROPPED_TRIGGERS");
  endtask

  // memory BIST from power-up
  function automatic string memory_name(int flag);
    if (flag >= GROUPS * GROUP_MEMS)
      return flag == GROUPS * GROUP_MEMS ? "hit buffer bits 31:0" : "hit buffer bits 63:32";
    if (flag % GROUP_MEMS == GROUP_MEMS - 1)
      return $sformatf("u_group%0d ring buffer", flag / GROUP_MEMS);
    return $sformatf("u_group%0d template of strip %0d", flag / GROUP_MEMS, flag % GROUP_MEMS);
  endfunction

  task automatic run_bist();
    int waited;
    logic [31:0] pass;
    string failing;
    @(posedge clk_core);
    test_mbist <= 1'b1;
    waited = 0;
    while (test_mbist_done !== 1'b1 && waited < BIST_CYCLES + 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (test_mbist_done !== 1'b1)
      fail("BIST never finished");
    $display("BIST done after %0d cycles, test_mbist_fail %b", waited, test_mbist_fail);
    check(test_mbist_fail === 1'b0, "test_mbist_fail is high");
    reg_read_word(BIST_PASS, pass);
    failing = "";
    for (int flag = 0; flag < GROUPS * GROUP_MEMS + TOP_MEMS; flag++)
      if (pass[flag] !== 1'b1)
        failing = {failing, failing == "" ? "" : ", ", memory_name(flag)};
    if (pass !== ALL_PASS)
      fail($sformatf("BIST_PASS %h, failing memories: %s", pass, failing));
    @(posedge clk_core);
    test_mbist <= 1'b0;
    wait_core_cycles(8);
  endtask

  task automatic test_bist();
    force_groups();
    power_on_reset();
    outputs_armed = 1'b1;
    power_up_groups();
    run_bist();
  endtask

  // BIST left and entered again one cycle later, while the first run still
  // reads its memories
  task automatic test_bist_restart();
    int restart_offset;
    restart_offset = 1924;
    void'($value$plusargs("restart_offset=%d", restart_offset));
    force_groups();
    power_on_reset();
    outputs_armed = 1'b1;
    power_up_groups();
    @(posedge clk_core);
    test_mbist <= 1'b1;
    repeat (restart_offset) @(posedge clk_core);
    test_mbist <= 1'b0;
    $display("BIST left after %0d cycles", restart_offset);
    run_bist();
  endtask

  // from X everywhere: both resets, then idle
  task automatic test_reset();
    read_revision_file();
    rst_core_n = 1'b0;
    rst_hk_n = 1'b0;
    drive_idle_inputs();
    adc_data = 'x;
    trig_time = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    reg_write = 1'bx;
    ro_ready = 1'bx;
    // the reset has acted once it was seen by two edges of the slower clock
    repeat (2) @(posedge clk_hk);
    outputs_armed = 1'b1;
    repeat (2) @(posedge clk_hk);
    #3;
    rst_hk_n = 1'b1;
    #7;
    rst_core_n = 1'b1;
    drive_idle_inputs();
    wait_core_cycles(500);
    reg_expect(REG_ID, ID_VALUE, "ID after reset");
    reg_expect(REG_REVISION, revision_value, "REVISION after reset");
    reg_expect(PWR_STATUS, POWER_OFF, "PWR_STATUS after reset");
    wait_core_cycles(100);
  endtask

  // watchdog
  real watchdog_us;

  initial begin
    string test_name;
    watchdog_us = 400.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "none";
    fork
      begin
        case (test_name)
          "reset": test_reset();
          "power": test_power();
          "bist": test_bist();
          "bist_restart": test_bist_restart();
          default: fail({"unknown test ", test_name});
        endcase
      end
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_any
    finish_run();
  end

endmodule
