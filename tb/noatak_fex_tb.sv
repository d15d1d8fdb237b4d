`timescale 1ns / 1ps

module noatak_fex_tb;
  import noatak_pkg::*;

  // housekeeping registers
  localparam logic [11:0] PWR_CTRL = 12'hF00;
  localparam logic [11:0] PWR_RAMP = 12'hF01;
  localparam logic [11:0] PWR_STATUS = 12'hF02;

  // core registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] TRIG_WINDOW = 12'h003;
  localparam logic [11:0] RAW_CONFIG = 12'h004;
  localparam logic [11:0] TPL_ADDR = 12'h005;
  localparam logic [11:0] TPL_DATA_LOW = 12'h006;
  localparam logic [11:0] TPL_DATA_HIGH = 12'h007;
  localparam logic [11:0] TPL_VALID = 12'h008;
  localparam logic [11:0] LOST_HITS = 12'h009;
  localparam logic [11:0] DROPPED_TRIGGERS = 12'h00A;
  localparam logic [11:0] HITS_WRITTEN = 12'h00B;
  localparam logic [11:0] TRIGGERS = 12'h00C;
  localparam logic [11:0] BIST_PASS = 12'h00D;
  localparam logic [11:0] REG_REVISION = 12'h00E;
  localparam logic [11:0] CH_BASELINE = 12'h100;
  localparam logic [11:0] CH_HOLD = 12'h101;
  localparam logic [11:0] CH_PEAK = 12'h102;
  localparam logic [11:0] CH_FEATURE = 12'h103;

  localparam logic [31:0] ID_VALUE = 32'h4E464558;

  // sizes that follow the package
  localparam logic [3:0] RING_MASK = 4'((1 << RING_BUFFERS) - 1);
  localparam logic [CHANNELS-1:0] ALL_CHANNELS = '1;
  localparam logic [11:0] CHANNEL_END = 12'h100 + 12'(4 * CHANNELS);
  localparam logic [31:0] ALL_PASS = 32'((64'd1 << (GROUPS * GROUP_MEMS + TOP_MEMS)) - 1);
  localparam logic [31:0] HIT_BUFFER_PASS = 32'(((64'd1 << TOP_MEMS) - 1) << (GROUPS * GROUP_MEMS));

  // link word kinds
  localparam logic [1:0] TYPE_CONTROL = 2'b00;
  localparam logic [1:0] TYPE_HIT_HIGH = 2'b01;
  localparam logic [1:0] TYPE_HIT_LOW = 2'b10;
  localparam logic [1:0] TYPE_RAW = 2'b11;
  localparam logic [1:0] KIND_HEADER = 2'b00;
  localparam logic [1:0] KIND_TRAILER = 2'b01;
  localparam logic [1:0] KIND_RAW_HEADER = 2'b10;

  function automatic logic [1:0] word_type(logic [31:0] word);
    return word[31:30];
  endfunction

  function automatic logic [1:0] word_kind(logic [31:0] word);
    return word[29:28];
  endfunction

  function automatic logic [7:0] word_trigger(logic [31:0] word);
    return word[27:20];
  endfunction

  function automatic logic trailer_incomplete(logic [31:0] word);
    return word[19];
  endfunction

  function automatic logic [7:0] trailer_dropped(logic [31:0] word);
    return word[18:11];
  endfunction

  function automatic logic [8:0] trailer_count(logic [31:0] word);
    return word[8:0];
  endfunction

  function automatic logic [2:0] raw_header_ring(logic [31:0] word);
    return word[19:17];
  endfunction

  function automatic logic raw_header_cut(logic [31:0] word);
    return word[16];
  endfunction

  function automatic logic [15:0] raw_header_time(logic [31:0] word);
    return word[15:0];
  endfunction

  // a hit record as a 64-bit pair, high word in 63:32
  function automatic logic [3:0] record_channel(logic [63:0] record);
    return record[61:58];
  endfunction

  function automatic logic [15:0] record_time(logic [63:0] record);
    return record[57:42];
  endfunction

  function automatic string describe_record(logic [63:0] record);
    return $sformatf("ch %0d t %0d.%0d q %h a %0d flags %b%b%b%b%b%b",
      record[61:58], record[57:42], record[41:36], record[29:14], record[13:2],
      record[35], record[34], record[33], record[32], record[1], record[0]);
  endfunction

  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_TRIGGERS = 512;
  localparam int MAX_FRAME_WORDS = 32768;
  localparam int MAX_RAW_WORDS = 16384;
  localparam int MAX_SETUP = 256;
  localparam int MAX_TEMPLATE_WORDS = 1024;

  // clocks
  real period_ns;
  real hk_phase_ns;
  logic clk_core;
  logic clk_hk;

  initial begin
    clk_core = 1'b0;
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  logic hk_start;

  initial begin
    clk_hk = 1'b0;
    wait (hk_start === 1'b1);
    #(hk_phase_ns);
    forever #25 clk_hk = ~clk_hk;
  end

  // dut
  logic rst_core_n;
  logic rst_hk_n;
  logic [SAMPLE_BITS*CHANNELS-1:0] adc_data;
  logic trig_valid;
  logic [TIME_BITS-1:0] trig_time;
  logic [31:0] ro_data;
  logic ro_valid;
  logic ro_last;
  logic ro_ready;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic pwr_sw_en;
  logic test_mode;
  logic test_scan_en;
  logic test_mbist;
  logic [SCAN_CHAINS-1:0] test_scan_in;
  logic [SCAN_CHAINS-1:0] test_scan_out;
  logic test_mbist_done;
  logic test_mbist_fail;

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
  string test_name;
  int seed;
  logic verbose;

  initial begin
    errors = 0;
    first_error = "";
  end

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("BENCH FAIL %s (at %t)", message, $realtime);
    $error("%s", message);
  endfunction

  function automatic void check(logic condition, string message);
    if (condition !== 1'b1)
      fail(message);
  endfunction

  function automatic void check_equal(logic [63:0] got, logic [63:0] expected, string what);
    if (got !== expected)
      fail($sformatf("%s: got %h, expected %h", what, got, expected));
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  // core cycle count and time base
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

  // The time stamp reads 0 in the cycle that follows the second clk_core
  // edge after rst_core_n rises, when the reset synchronizer has released.
  localparam int TS_ZERO_EDGE = 2;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      release_edges <= 0;
      core_in_reset <= 1'b1;
    end else if (release_edges < TS_ZERO_EDGE) begin
      release_edges <= release_edges + 1;
      if (release_edges == TS_ZERO_EDGE - 1) begin
        ts_zero_cycle <= core_cycle + 1;
        core_in_reset <= 1'b0;
      end
    end
  end


  function automatic longint now_time();
    return core_cycle - ts_zero_cycle;
  endfunction

  // case data
  logic [SAMPLE_BITS*CHANNELS-1:0] idle_samples;
  logic scoring;
  int triggers_accepted;
  string case_name;
  logic [31:0] case_info [0:15];
  logic [SAMPLE_BITS*CHANNELS-1:0] sample_mem [0:MAX_SAMPLES-1];
  logic [47:0] trigger_mem [0:MAX_TRIGGERS-1];
  logic [35:0] frame_mem [0:MAX_FRAME_WORDS-1];
  logic [35:0] raw_mem [0:MAX_RAW_WORDS-1];
  logic [43:0] setup_mem [0:MAX_SETUP-1];
  logic [79:0] template_mem [0:MAX_TEMPLATE_WORDS-1];

  int sample_count;
  int trigger_count;
  int frame_word_count;
  int raw_word_count;
  int setup_count;
  int template_count;

  function automatic logic file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic read_case_file(string name, string part, output logic ok);
    string path;
    path = {"tests/cases/top/", name, "/", part, ".hex"};
    ok = file_exists(path);
    if (!ok)
      fail({"missing case file ", path});
  endtask

  task automatic load_case(string name);
    logic ok;
    case_name = name;
    foreach (case_info[i])
      case_info[i] = '0;
    read_case_file(name, "case", ok);
    if (ok)
      $readmemh({"tests/cases/top/", name, "/case.hex"}, case_info);
    sample_count = case_info[0];
    trigger_count = case_info[1];
    frame_word_count = case_info[2];
    raw_word_count = case_info[3];
    setup_count = case_info[4];
    template_count = case_info[5];
    if (sample_count > 0) begin
      read_case_file(name, "adc", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/adc.hex"}, sample_mem);
    end
    if (trigger_count > 0) begin
      read_case_file(name, "triggers", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/triggers.hex"}, trigger_mem);
    end
    if (frame_word_count > 0) begin
      read_case_file(name, "frames", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/frames.hex"}, frame_mem);
    end
    if (raw_word_count > 0) begin
      read_case_file(name, "raw", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/raw.hex"}, raw_mem);
    end
    if (setup_count > 0) begin
      read_case_file(name, "setup", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/setup.hex"}, setup_mem);
    end
    if (template_count > 0) begin
      read_case_file(name, "templates", ok);
      if (ok)
        $readmemh({"tests/cases/top/", name, "/templates.hex"}, template_mem);
    end
    if (sample_count == 0 || sample_count > MAX_SAMPLES || trigger_count > MAX_TRIGGERS)
      fail($sformatf("case %s has an unusable size", name));
    idle_samples = sample_mem[0];
  endtask

  // stimulus state
  logic manual_trigger;
  logic [15:0] manual_time;
  logic case_playing;
  longint case_origin;
  int trigger_next;
  int ready_percent;
  logic ready_hold_low;

  initial begin
    triggers_accepted = 0;
    manual_trigger = 1'b0;
    case_playing = 1'b0;
    case_origin = 0;
    trigger_next = 0;
    ready_percent = 100;
    ready_hold_low = 1'b0;
    idle_samples = {CHANNELS{12'd200}};
  end

  // A pulse of the models' shape added to the idle samples of some channels,
  // starting in cycle pulse_cycle (fast and slow decay behind a short rise).
  localparam int PULSE_SAMPLES = 160;
  localparam real PULSE_AMPLITUDE = 900.0;
  logic [CHANNELS-1:0] pulse_channels;
  longint pulse_cycle;

  initial begin
    pulse_channels = '0;
    pulse_cycle = 0;
  end

  function automatic logic [11:0] pulse_level(int sample);
    real t;
    t = sample + 0.3;
    return 12'($rtoi(PULSE_AMPLITUDE * (0.75 * $exp(-t / 8.0) + 0.25 * $exp(-t / 30.0) - $exp(-t)) + 0.5));
  endfunction

  // inputs driven after each edge so that the dut samples them at the next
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
        if (verbose)
          $display("%t trigger %0d at time %0d", $realtime, trigger_next, trigger[15:0] + TIME_BITS'(case_origin));
        trig_valid <= 1'b1;
        trig_time <= trigger[15:0] + TIME_BITS'(case_origin);
        trigger_next <= trigger_next + 1;
      end
    end

    if (pulse_channels != '0 && core_cycle + 1 >= pulse_cycle && core_cycle + 1 < pulse_cycle + PULSE_SAMPLES)
      for (int channel = 0; channel < CHANNELS; channel++)
        if (pulse_channels[channel])
          adc_data[SAMPLE_BITS * channel +: SAMPLE_BITS] <= idle_samples[SAMPLE_BITS * channel +: SAMPLE_BITS]
                                                           + pulse_level(int'(core_cycle + 1 - pulse_cycle));

    if (ready_hold_low)
      ro_ready <= 1'b0;
    else if (ready_percent >= 100)
      ro_ready <= 1'b1;
    else
      ro_ready <= ($urandom_range(99) < ready_percent);
  end

  // pins at each time stamp, with the cycle they were sampled in
  localparam int TIME_STAMPS = 1 << TIME_BITS;

  logic [SAMPLE_BITS*CHANNELS-1:0] pin_history [0:TIME_STAMPS-1];
  longint pin_history_cycle [0:TIME_STAMPS-1];

  initial
    foreach (pin_history_cycle[i])
      pin_history_cycle[i] = -1;

  // The stamp goes through a variable: indexed by the cast itself, the
  // four-state simulator dropped these writes once the time passed 2^16.
  always @(posedge clk_core) begin
    logic [TIME_BITS-1:0] stamp;
    stamp = TIME_BITS'(now_time());
    if (!core_in_reset) begin
      pin_history[stamp] <= adc_data;
      pin_history_cycle[stamp] <= core_cycle;
    end
  end

  // resets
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

  // minimum lengths from the control specification
  localparam real CORE_RESET_NS = 100.0;
  localparam real HK_RESET_NS = 50.0;
  localparam real BOTH_RESET_NS = 100.0;
  localparam logic [31:0] POWER_ON = 32'h0C;
  localparam logic [31:0] POWER_OFF = 32'h30;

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

  // a reset pulse of an exact length, asserted at a random point of the cycle
  function automatic real random_fraction(real span);
    return $urandom_range(999) * span / 1000.0;
  endfunction

  task automatic stop_case();
    case_playing = 1'b0;
    scoring = 1'b0;
  endtask

  task automatic core_reset_pulse(input real length_ns);
    rst_core_n = 1'b0;
    stop_case();
    triggers_accepted = 0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic hk_reset_pulse(input real length_ns);
    rst_hk_n = 1'b0;
    #(length_ns);
    rst_hk_n = 1'b1;
  endtask

  // register port, four-phase
  logic reg_busy;
  logic access_aborted;
  initial reg_busy = 1'b0;

  // A housekeeping reset either withdraws the request, as a master in the
  // same reset would, or leaves it high to be taken again after the release.
  logic hold_through_hk_reset;
  int last_latency;
  initial hold_through_hk_reset = 1'b0;

  // clk_hk edges that the request stays high after the acknowledge was seen
  int request_linger;
  initial request_linger = 0;

  // The master drives the port 1 ns after a clk_hk edge and judges it by its
  // values at the edge. At the edge itself the bench races the flops of
  // reg_port, and the simulators order the two differently.
  localparam real MASTER_DELAY_NS = 1.0;
  logic ack_at_edge;
  logic [31:0] rdata_at_edge;
  logic hk_reset_at_edge;

  always @(posedge clk_hk) begin
    ack_at_edge <= reg_ack;
    rdata_at_edge <= reg_rdata;
    hk_reset_at_edge <= (rst_hk_n !== 1'b1);
  end

  task automatic master_edge();
    @(posedge clk_hk);
    #(MASTER_DELAY_NS);
  endtask

  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int timeout_cycles = 400);
    int waited;
    while (reg_busy)
      @(posedge clk_hk);
    reg_busy = 1'b1;
    rdata = '0;
    #(MASTER_DELAY_NS);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    access_aborted = 1'b0;

    waited = 0;
    do begin
      master_edge();
      waited++;
      if (hk_reset_at_edge && !hold_through_hk_reset) begin
        reg_req <= 1'b0;
        access_aborted = 1'b1;
        wait (rst_hk_n === 1'b1);
        reg_busy = 1'b0;
        return;
      end
    end while (ack_at_edge !== 1'b1 && waited < timeout_cycles);
    last_latency = waited;
    if (ack_at_edge !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    rdata = rdata_at_edge;
    repeat (request_linger)
      master_edge();
    reg_req <= 1'b0;

    waited = 0;
    do begin
      master_edge();
      waited++;
    end while (ack_at_edge !== 1'b0 && waited < timeout_cycles);
    if (ack_at_edge !== 1'b0)
      fail($sformatf("reg_ack stuck high after %h", addr));
    if (verbose)
      $display("%t reg %s %h %h after %0d edges", $realtime, write ? "write" : " read", addr,
               write ? wdata : rdata, last_latency);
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
    check_equal(data, expected, what);
  endtask

  real ack_rise_time;
  always @(posedge reg_ack) ack_rise_time = $realtime;

  // register port protocol
  logic hk_check_armed;
  logic previous_ack;
  logic previous_req;
  logic previous_write;
  logic [31:0] previous_rdata;
  logic hk_reset_recent;
  int core_reset_hk_edges;
  initial begin
    hk_check_armed = 1'b0;
    hk_reset_recent = 1'b0;
    core_reset_hk_edges = 0;
  end

  always @(negedge rst_hk_n) hk_reset_recent = 1'b1;

  always @(posedge clk_hk) begin
    if (rst_hk_n === 1'b0)
      hk_check_armed <= 1'b1;
    if (hk_check_armed) begin
      if ($isunknown(reg_ack) || $isunknown(pwr_sw_en))
        fail("unknown value on reg_ack or pwr_sw_en");
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && !hk_reset_recent)
        fail("reg_ack fell while reg_req was high");
      if (reg_rdata !== previous_rdata && !hk_reset_recent
          && !(reg_ack === 1'b1 && previous_ack === 1'b0 && previous_write === 1'b0))
        fail("reg_rdata changed outside the acknowledge of a read");

      // an acknowledge raised just before a core reset may still arrive
      if (reg_ack === 1'b1 && previous_ack === 1'b0 && reg_addr < 12'hF00 && core_in_reset && core_reset_hk_edges > 3)
        fail($sformatf("core register %h acknowledged during core reset", reg_addr));
      if (reg_ack === 1'b1 && reg_write === 1'b0 && $isunknown(reg_rdata))
        fail("unknown value on reg_rdata");
    end
    core_reset_hk_edges <= core_in_reset ? core_reset_hk_edges + 1 : 0;
    hk_reset_recent <= (rst_hk_n !== 1'b1);
    previous_ack <= reg_ack;
    previous_req <= reg_req;
    previous_write <= reg_write;
    previous_rdata <= reg_rdata;
  end

  // link monitor
  logic core_check_armed;
  logic previous_valid;
  logic previous_ready;
  logic previous_last;
  logic [31:0] previous_word;
  logic frame_open;
  logic block_open;
  logic high_pending;
  logic [31:0] frame_words [$];
  logic [31:0] block_words [$];
  int frames_seen;
  int blocks_seen;
  int records_seen;
  longint trailer_cycle [$];
  int trailer_records [$];

  initial begin
    core_check_armed = 1'b0;
    frame_open = 1'b0;
    block_open = 1'b0;
    high_pending = 1'b0;
    frames_seen = 0;
    blocks_seen = 0;
    records_seen = 0;
  end

  function automatic void clear_monitor();
    frame_open = 1'b0;
    block_open = 1'b0;
    high_pending = 1'b0;
    frame_words.delete();
    block_words.delete();
    take_raw_config(32'd0);
    earlier_settings = 1'b0;
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0)
      core_check_armed <= 1'b1;
    if (rst_core_n === 1'b0)
      clear_monitor();
    else if (core_check_armed) begin
      if ($isunknown(ro_valid))
        fail("unknown value on ro_valid");
      else if (ro_valid && ($isunknown(ro_data) || $isunknown(ro_last)))
        fail("unknown value on ro_data or ro_last");
      if ($isunknown({test_mbist_done, test_mbist_fail}))
        fail("unknown value on a BIST output");
      if (core_in_reset && ro_valid === 1'b1)
        fail("ro_valid during core reset");
      if (previous_valid === 1'b1 && previous_ready === 1'b0 && !core_in_reset)
        if (ro_valid !== 1'b1 || ro_data !== previous_word || ro_last !== previous_last)
          fail("link word changed before it was taken");
      if (ro_valid === 1'b1 && ro_ready === 1'b1 && !core_in_reset)
        take_word(ro_data, ro_last);
    end
    previous_valid <= ro_valid;
    previous_ready <= ro_ready;
    previous_last <= ro_last;
    previous_word <= ro_data;
  end

  // after a core reset the link stays idle until a trigger comes
  logic link_idle;
  initial link_idle = 1'b0;

  always @(negedge rst_core_n) link_idle = 1'b1;

  always @(posedge clk_core) begin
    if (link_idle && ro_valid === 1'b1)
      fail("link word after a core reset before any trigger");
    if (trig_valid === 1'b1 && !core_in_reset)
      link_idle <= 1'b0;
  end

  function automatic void take_word(logic [31:0] word, logic last);
    logic [1:0] kind;
    kind = word_kind(word);
    if (verbose)
      $display("%t link %h%s", $realtime, word, last ? " last" : "");
    case (word_type(word))
      TYPE_CONTROL: begin
        if (kind == KIND_HEADER) begin
          if (frame_open)
            fail("frame header inside a frame");
          if (last)
            fail("ro_last on a frame header");
          frame_open = 1'b1;
          frame_words.delete();
          frame_words.push_back(word);
        end else if (kind == KIND_TRAILER) begin
          if (!frame_open)
            fail("frame trailer outside a frame");
          if (high_pending)
            fail("frame trailer inside a hit record");
          if (!last)
            fail("frame trailer without ro_last");
          frame_words.push_back(word);
          frame_open = 1'b0;
          frame_done();
        end else if (kind == KIND_RAW_HEADER) begin
          if (block_open)
            fail("raw header inside a raw block");
          if (high_pending)
            fail("raw header inside a hit record");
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
      TYPE_HIT_HIGH: begin
        if (!frame_open || high_pending)
          fail("hit high word out of place");
        if (last)
          fail("ro_last on a hit word");
        high_pending = 1'b1;
        frame_words.push_back(word);
      end
      TYPE_HIT_LOW: begin
        if (!high_pending)
          fail("hit low word without its high word");
        if (last)
          fail("ro_last on a hit word");
        high_pending = 1'b0;
        frame_words.push_back(word);
      end
      TYPE_RAW: begin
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

  // scoreboard, and what the link sends outside a case; after a power-down
  // the strips that went off never produce their hits, so frames may lack
  // them without a flag
  logic [31:0] loose_headers [$];
  logic [31:0] loose_trailers [$];
  logic [31:0] loose_blocks [$];
  int loose_block_words [$];
  logic lenient;
  initial lenient = 1'b0;
  int frame_expect_next;
  int frame_expect_word;
  int raw_expect_word;
  int frames_matched;
  int blocks_matched;
  longint score_time_offset;
  int score_trigger_offset;
  logic [7:0] next_trigger_number;
  logic order_known;
  int raw_length;
  logic [7:0] raw_pre;
  logic [7:0] raw_mask;
  logic earlier_settings;
  logic settings_pending;
  int earlier_length;
  logic [7:0] earlier_mask;
  logic [7:0] settings_trigger;
  logic [31:0] earlier_headers [$];
  logic [CHANNELS-1:0] channel_enabled;
  int cut_blocks;
  int flagged_trailers;
  int dropped_reported;

  initial begin
    scoring = 1'b0;
    order_known = 1'b0;
    earlier_settings = 1'b0;
    settings_pending = 1'b0;
    cut_blocks = 0;
    flagged_trailers = 0;
    dropped_reported = 0;
  end

  function automatic logic [31:0] shift_frame_word(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (word_type(word) == TYPE_CONTROL) begin
      result[27:20] = word[27:20] + score_trigger_offset[7:0];
      if (word_kind(word) == KIND_HEADER || word_kind(word) == KIND_RAW_HEADER)
        result[15:0] = word[15:0] + score_time_offset[15:0];
    end else if (word_type(word) == TYPE_HIT_HIGH)
      result[25:10] = word[25:10] + score_time_offset[15:0];
    return result;
  endfunction

  function automatic void begin_scoring(longint time_offset, int trigger_offset);
    scoring = 1'b1;
    frame_expect_word = 0;
    raw_expect_word = 0;
    frames_matched = 0;
    blocks_matched = 0;
    cut_blocks = 0;
    flagged_trailers = 0;
    dropped_reported = 0;
    frames_seen = 0;
    blocks_seen = 0;
    records_seen = 0;
    score_time_offset = time_offset;
    score_trigger_offset = trigger_offset;
    order_known = 1'b0;
    trailer_cycle.delete();
    trailer_records.delete();
  endfunction

  // Expected words carry a rule in bits 35:32. On a trailer: bit 0 lets the
  // frame lose records if it is flagged incomplete, bit 1 frees the dropped
  // count, bit 2 requires the incomplete flag. On a raw header: bit 0 lets the
  // block be cut, bit 1 requires the cut.
  localparam int RULE_MAY_LOSE = 0;
  localparam int RULE_ANY_DROPPED = 1;
  localparam int RULE_MUST_FLAG = 2;

  function automatic void frame_done();
    logic [31:0] header;
    logic [31:0] trailer;
    logic [35:0] expected_trailer;
    logic [31:0] expected_header;
    logic [63:0] got [$];
    logic [63:0] wanted [$];
    int records;
    int position;
    int missing;
    int extra;
    string label;

    header = frame_words[0];
    trailer = frame_words[$];
    records = (frame_words.size() - 2) / 2;
    frames_seen++;
    records_seen += records;

    if (word_trigger(trailer) != word_trigger(header))
      fail($sformatf("trailer trigger %0d differs from header %0d", word_trigger(trailer), word_trigger(header)));
    if (trailer_count(trailer) != records)
      fail($sformatf("trailer counts %0d records, frame holds %0d", trailer_count(trailer), records));
    if (order_known && word_trigger(header) != next_trigger_number)
      fail($sformatf("frame for trigger %0d where %0d was due", word_trigger(header), next_trigger_number));
    next_trigger_number = word_trigger(header) + 8'd1;
    order_known = 1'b1;
    if (trailer_incomplete(trailer))
      flagged_trailers++;
    dropped_reported += trailer_dropped(trailer);
    trailer_cycle.push_back(core_cycle);
    trailer_records.push_back(records);

    if (!scoring) begin
      loose_headers.push_back(header);
      loose_trailers.push_back(trailer);
      return;
    end
    label = $sformatf("frame %0d (trigger %0d)", frames_matched, word_trigger(header));
    if (frame_expect_word >= frame_word_count) begin
      fail({label, " beyond the expected frames"});
      return;
    end

    expected_header = shift_frame_word(frame_mem[frame_expect_word][31:0]);
    position = frame_expect_word + 1;
    while (position < frame_word_count && word_type(frame_mem[position][31:0]) != TYPE_CONTROL) begin
      wanted.push_back({shift_frame_word(frame_mem[position][31:0]), frame_mem[position + 1][31:0]});
      position += 2;
    end
    expected_trailer = frame_mem[position];
    if (lenient)
      expected_trailer[32 + RULE_MAY_LOSE] = 1'b1;
    frame_expect_word = position + 1;
    frames_matched++;

    if (header !== expected_header)
      fail($sformatf("%s header %h, expected %h", label, header, expected_header));

    for (int i = 1; i + 1 < frame_words.size(); i += 2)
      got.push_back({frame_words[i], frame_words[i + 1]});
    got.sort();
    wanted.sort();
    missing = 0;
    extra = 0;
    begin
      int i;
      int j;
      i = 0;
      j = 0;
      while (i < got.size() || j < wanted.size()) begin
        if (j >= wanted.size() || (i < got.size() && got[i] < wanted[j])) begin
          if (extra == 0)
            fail($sformatf("%s holds an unexpected record %s", label, describe_record(got[i])));
          extra++;
          i++;
        end else if (i >= got.size() || wanted[j] < got[i]) begin
          if (missing == 0 && !lenient && !(expected_trailer[32 + RULE_MAY_LOSE] && trailer_incomplete(trailer)))
            fail($sformatf("%s lacks record %s", label, describe_record(wanted[j])));
          missing++;
          j++;
        end else begin
          i++;
          j++;
        end
      end
    end

    if (expected_trailer[32 + RULE_MUST_FLAG] && !trailer_incomplete(trailer))
      fail({label, " is not flagged incomplete"});
    if (!expected_trailer[32 + RULE_MAY_LOSE] && !expected_trailer[32 + RULE_MUST_FLAG]
        && trailer_incomplete(trailer) != trailer_incomplete(expected_trailer[31:0]))
      fail($sformatf("%s incomplete flag %0d, expected %0d", label, trailer_incomplete(trailer),
                     trailer_incomplete(expected_trailer[31:0])));
    if (!expected_trailer[32 + RULE_ANY_DROPPED] && trailer_dropped(trailer) != trailer_dropped(expected_trailer[31:0]))
      fail($sformatf("%s reports %0d dropped triggers, expected %0d", label, trailer_dropped(trailer),
                     trailer_dropped(expected_trailer[31:0])));
  endfunction

  function automatic void block_done();
    logic [31:0] header;
    logic [35:0] expected_header;
    int ring;
    int words;
    int length;
    logic earlier;
    string label;

    header = block_words[0];
    ring = int'(raw_header_ring(header));
    words = block_words.size() - 1;
    blocks_seen++;
    if (raw_header_cut(header))
      cut_blocks++;

    // blocks leave in trigger order, so the earlier settings end with the first later trigger
    earlier = earlier_settings && (settings_pending || trigger_before(word_trigger(header), settings_trigger));
    if (!earlier)
      earlier_settings = 1'b0;

    if (earlier && !fits_raw_settings(ring, words, raw_header_cut(header), raw_length, raw_mask)
        && fits_raw_settings(ring, words, raw_header_cut(header), earlier_length, earlier_mask)) begin
      if (settings_pending)
        earlier_headers.push_back(header);
    end else begin
      if (!raw_mask[ring])
        fail($sformatf("raw block from ring buffer %0d outside the mask", ring));
      if (!raw_header_cut(header) && words != raw_length)
        fail($sformatf("raw block of ring buffer %0d has %0d words without the cut flag", ring, words));
      if (raw_header_cut(header) && words >= raw_length)
        fail($sformatf("cut raw block of ring buffer %0d has all %0d words", ring, words));
    end
    check_raw_samples();

    if (!scoring) begin
      loose_blocks.push_back(header);
      loose_block_words.push_back(block_words.size() - 1);
      return;
    end
    label = $sformatf("raw block %0d (trigger %0d ring %0d)", blocks_matched, word_trigger(header), ring);
    if (raw_expect_word >= raw_word_count) begin
      fail({label, " beyond the expected blocks"});
      return;
    end
    expected_header = raw_mem[raw_expect_word];
    if (lenient)
      expected_header[32 + RULE_MAY_LOSE] = 1'b1;
    length = 1;
    while (raw_expect_word + length < raw_word_count && word_type(raw_mem[raw_expect_word + length][31:0]) == TYPE_RAW)
      length++;

    if (header !== (shift_frame_word(expected_header[31:0]) | {15'd0, raw_header_cut(header), 16'd0}))
      fail($sformatf("%s header %h, expected %h", label, header, shift_frame_word(expected_header[31:0])));
    if (raw_header_cut(header) && !expected_header[32 + RULE_MAY_LOSE] && !expected_header[32 + RULE_MUST_FLAG])
      fail($sformatf("%s is cut after %0d words inside the loss-free envelope", label, block_words.size() - 1));
    if (!raw_header_cut(header) && expected_header[32 + RULE_MUST_FLAG])
      fail({label, " is not flagged as cut"});
    if (!raw_header_cut(header) && length != block_words.size())
      fail($sformatf("%s has %0d words, expected %0d", label, block_words.size(), length));
    for (int i = 1; i < block_words.size() && i < length; i++)
      if (block_words[i] !== raw_mem[raw_expect_word + i][31:0]) begin
        fail($sformatf("%s word %0d: got %h, expected %h", label, i, block_words[i], raw_mem[raw_expect_word + i][31:0]));
        break;
      end
    raw_expect_word += length;
    blocks_matched++;
  endfunction

  function automatic logic fits_raw_settings(int ring, int words, logic cut, int length, logic [7:0] mask);
    return mask[ring] && (cut ? words < length : words == length);
  endfunction

  function automatic logic trigger_before(logic [7:0] number, logic [7:0] limit);
    logic [7:0] behind;
    behind = limit - number;
    return behind != 8'd0 && !behind[7];
  endfunction

  // raw samples against the pins, independent of the model; the dut reads
  // only words written since its reset, so every stamp must have been seen
  function automatic void check_raw_samples();
    logic [31:0] header;
    int ring;
    logic [TIME_BITS-1:0] stamp;
    logic [11:0] even;
    logic [11:0] odd;
    header = block_words[0];
    ring = int'(raw_header_ring(header));
    for (int i = 1; i < block_words.size(); i++) begin
      stamp = raw_header_time(header) + TIME_BITS'(i - 1);
      if (pin_history_cycle[stamp] < ts_zero_cycle) begin
        fail($sformatf("raw word %0d of ring %0d at time %0d precedes the core reset", i - 1, ring, stamp));
        break;
      end
      even = pin_history[stamp][24 * ring +: 12];
      odd = pin_history[stamp][24 * ring + 12 +: 12];
      if (block_words[i][26:15] !== even || block_words[i][11:0] !== odd) begin
        fail($sformatf("raw word %0d of ring %0d at time %0d holds %h %h, the pins had %h %h", i - 1, ring,
                       stamp, block_words[i][26:15], block_words[i][11:0], even, odd));
        break;
      end
    end
  endfunction

  // power sequencer
  localparam int RAMP_CYCLES = 16;

  task automatic wait_power_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(PWR_STATUS, status);
      polls++;
    end while ((status & mask) != value && polls < 200);
    if ((status & mask) != value)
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

  task automatic power_up_groups(input int ramp = RAMP_CYCLES);
    reg_write_word(PWR_RAMP, ramp);
    reg_write_word(PWR_CTRL, 32'd1);
    wait_power_status(32'h3F, POWER_ON, "on");
    check(pwr_sw_en === 1'b1, "pwr_sw_en low after power-up");
    wait_groups(1'b1);
  endtask

  task automatic power_down_groups();
    reg_write_word(PWR_CTRL, 32'd0);
    wait_power_status(32'h3F, POWER_OFF, "off");
    check(pwr_sw_en === 1'b0, "pwr_sw_en high after power-down");
    wait_groups(1'b0);
  endtask

  // configuration from the case
  logic [CHANNELS-1:0] template_channels;

  task automatic apply_setup();
    for (int i = 0; i < setup_count; i++)
      reg_write_word(setup_mem[i][43:32], setup_mem[i][31:0]);
  endtask

  // TPL_DATA_LOW keeps its value, so an unchanged low half is not written again
  logic [CHANNELS-1:0] templates_loaded;
  initial templates_loaded = '0;

  task automatic load_templates(input logic [CHANNELS-1:0] channels);
    logic [9:0] address;
    logic [31:0] low;
    logic low_known;
    low_known = 1'b0;
    for (int i = 0; i < template_count; i++) begin
      address = template_mem[i][73:64];
      if (channels[template_mem[i][79:76]]) begin
        reg_write_word(TPL_ADDR, {22'd0, address});
        if (!low_known || template_mem[i][31:0] != low)
          reg_write_word(TPL_DATA_LOW, template_mem[i][31:0]);
        low = template_mem[i][31:0];
        low_known = 1'b1;
        reg_write_word(TPL_DATA_HIGH, template_mem[i][63:32]);
      end
    end
    templates_loaded |= channels;
  endtask

  function automatic logic [CHANNELS-1:0] case_template_channels();
    logic [CHANNELS-1:0] channels;
    channels = '0;
    for (int i = 0; i < template_count; i++)
      channels[template_mem[i][79:76]] = 1'b1;
    return channels;
  endfunction

  // raw settings as RAW_CONFIG holds them
  function automatic void take_raw_config(logic [31:0] value);
    raw_pre = value[7:0];
    raw_length = value[12:8] > 16 ? 16 : value[12:8];
    raw_mask = 8'(value[19:16]) & 8'(RING_MASK);
  endfunction

  // link settings that the monitor needs, read back from the dut
  task automatic learn_link_settings();
    logic [31:0] value;
    reg_read_word(RAW_CONFIG, value);
    take_raw_config(value);
  endtask

  // RAW_CONFIG written while triggers run
  task automatic change_raw_config(input logic [31:0] value);
    logic [31:0] accepted;

    // Triggers accepted before the write may still be in raw collection and
    // keep the earlier mask and length, so blocks numbered below the count
    // read after it may follow either settings. Blocks that follow only the
    // earlier ones before the count is known are checked against it then.
    earlier_length = raw_length;
    earlier_mask = raw_mask;
    earlier_headers.delete();
    earlier_settings = 1'b1;
    settings_pending = 1'b1;
    take_raw_config(value);
    reg_write_word(RAW_CONFIG, value);
    reg_read_word(TRIGGERS, accepted);
    settings_trigger = accepted[7:0];
    settings_pending = 1'b0;
    foreach (earlier_headers[i])
      if (!trigger_before(word_trigger(earlier_headers[i]), settings_trigger))
        fail($sformatf("raw block of trigger %0d ring %0d follows RAW_CONFIG before the write of %h",
                       word_trigger(earlier_headers[i]), raw_header_ring(earlier_headers[i]), value));
    earlier_headers.delete();
  endtask

  // power-on reset, power-up and the whole configuration of a case
  task automatic bring_up(input string name);
    load_case(name);
    power_on_reset();
    power_up_groups();
    configure_case();
  endtask

  task automatic configure_case();
    apply_setup();
    template_channels = case_template_channels();
    load_templates(template_channels & ~templates_loaded);
    reg_write_word(TPL_VALID, 32'(template_channels));
    learn_link_settings();
  endtask

  // the next case of a run: the strips of the last one stop before their settings change
  task automatic switch_case(input string name);
    stop_case();
    for (int i = 0; i < setup_count; i++)
      if (setup_mem[i][43:32] >= CH_BASELINE && setup_mem[i][33:32] == 2'b01)
        reg_write_word(setup_mem[i][43:32], 32'd0);
    load_case(name);
    wait_core_cycles(8);
    configure_case();
  endtask

  // play the loaded case from a time stamp a little ahead
  longint case_end_cycle;

  task automatic play_case(input int lead = 32);
    longint origin;
    reg_write_word(REG_CTRL, 32'd1);
    @(posedge clk_core);
    origin = now_time() + lead;
    case_origin = origin;
    trigger_next = 0;
    begin_scoring(origin, triggers_accepted);
    case_playing = 1'b1;
  endtask

  task automatic wait_case_done(input int limit_cycles);
    int waited;
    waited = 0;
    while ((frame_expect_word < frame_word_count || raw_expect_word < raw_word_count
            || trigger_next < trigger_count) && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit_cycles)
      fail($sformatf("case %s stalled: %0d of %0d frame words, %0d of %0d raw words, %0d of %0d triggers",
                     case_name, frame_expect_word, frame_word_count, raw_expect_word, raw_word_count,
                     trigger_next, trigger_count));
    repeat (64) @(posedge clk_core);
    triggers_accepted += frames_matched;
    case_end_cycle = core_cycle;
  endtask

  task automatic end_case();
    scoring = 1'b0;
    if (frames_seen != frames_matched || blocks_seen != blocks_matched)
      fail($sformatf("extra link output: %0d frames and %0d blocks seen, %0d and %0d expected",
                     frames_seen, blocks_seen, frames_matched, blocks_matched));
  endtask

  task automatic expect_counter(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read_word(addr, value);
    if (value !== expected)
      fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // case info fields beyond the sizes
  localparam int INFO_RECORDS = 6;
  localparam int INFO_FIGURE_FIRST = 7;
  localparam int INFO_FIGURE_LAST = 8;
  localparam int INFO_LIMIT = 9;
  localparam int INFO_HITS = 10;
  localparam int INFO_EVENT = 11;
  localparam int INFO_EVENT_LENGTH = 12;

  task automatic run_case(input int ready = 100);
    ready_percent = ready;
    play_case();
    wait_case_done(case_info[INFO_LIMIT]);
    end_case();
  endtask

  task automatic expect_no_losses();
    expect_counter(LOST_HITS, 0, "LOST_HITS");
    expect_counter(DROPPED_TRIGGERS, 0, "DROPPED_TRIGGERS");
  endtask

  // sustained workload
  task automatic test_workload();
    int first;
    int last;
    longint cycles;
    longint records;
    longint figure;

    bring_up("workload");
    expect_counter(HITS_WRITTEN, 0, "HITS_WRITTEN before the run");
    run_case();
    check(flagged_trailers == 0, "a workload frame is flagged incomplete");
    check(cut_blocks == 0, "a workload raw block is cut");
    check(records_seen == case_info[INFO_RECORDS],
          $sformatf("%0d records framed, %0d hits offered in the windows", records_seen, case_info[INFO_RECORDS]));
    expect_no_losses();
    expect_counter(HITS_WRITTEN, case_info[INFO_HITS], "HITS_WRITTEN");
    expect_counter(TRIGGERS, trigger_count, "TRIGGERS");

    first = case_info[INFO_FIGURE_FIRST];
    last = case_info[INFO_FIGURE_LAST];
    if (last >= trailer_cycle.size() || first >= last) begin
      fail("measured window has no frames");
      return;
    end
    cycles = trailer_cycle[last] - trailer_cycle[first];
    records = 0;
    for (int i = first + 1; i <= last; i++)
      records += trailer_records[i];
    figure = records * 1000 / cycles;
    $display("FIGURE hit_records_per_kcycle %0d", figure);
    check(figure >= 333, $sformatf("%0d records per 1000 cycles, below 333", figure));
  endtask

  // core registers that a core reset returns to 0, but for a TRIG_WINDOW written after the release
  task automatic expect_core_reset_values(input logic [31:0] window = 32'd0);
    expect_counter(REG_CTRL, 0, "CTRL after reset");
    expect_counter(TRIG_WINDOW, window, "TRIG_WINDOW after reset");
    expect_counter(RAW_CONFIG, 0, "RAW_CONFIG after reset");
    expect_counter(TPL_ADDR, 0, "TPL_ADDR after reset");
    expect_counter(TPL_VALID, 0, "TPL_VALID after reset");
    expect_counter(HITS_WRITTEN, 0, "HITS_WRITTEN after reset");
    expect_counter(TRIGGERS, 0, "TRIGGERS after reset");
    expect_counter(BIST_PASS, 0, "BIST_PASS after reset");
    expect_counter(CH_BASELINE, 0, "CH_BASELINE of channel 0 after reset");
    expect_counter(CH_HOLD + 12'(4 * (CHANNELS - 1)), 0, "CH_HOLD of the last channel after reset");
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic restart_case();
    apply_setup();
    reg_write_word(TPL_VALID, 32'(template_channels));
    learn_link_settings();
  endtask

  // the core register read that starts as the reset ends
  task automatic read_at_release(input logic core, input int limit);
    logic [31:0] value;
    longint edges;
    if (core) begin
      wait (rst_core_n === 1'b0);
      wait (rst_core_n === 1'b1);
    end else begin
      wait (rst_hk_n === 1'b0);
      wait (rst_hk_n === 1'b1);
    end
    reg_read_word(REG_ID, value);
    check_equal(value, ID_VALUE, $sformatf("ID read as %s ends", core ? "rst_core_n" : "rst_hk_n"));
    if (last_latency > limit)
      fail($sformatf("read at the end of %s acknowledged after %0d edges", core ? "rst_core_n" : "rst_hk_n", last_latency));
  endtask

  // rst_core_n alone in mid-traffic, twice
  task automatic test_reset_core();
    logic [31:0] value;
    watchdog_us = 1500.0;
    bring_up("traffic");
    play_case();
    ready_percent = 80;
    watch_power = 1'b1;
    wait_core_cycles(case_info[INFO_EVENT] + $urandom_range(case_info[INFO_EVENT_LENGTH]));
    check(frames_matched > 0, "no frame before the first core reset");

    // a held link leaves words in the framer's output and skid registers
    ready_hold_low = 1'b1;
    wait_core_cycles(400);
    check(ro_valid === 1'b1, "no link word waiting before the first core reset");

    // an hk access runs normally in the reset, a core read waits for the release
    fork
      begin
        #(random_fraction(period_ns));
        core_reset_pulse(400.0 + random_fraction(400.0));
      end
      begin
        wait (rst_core_n === 1'b0);
        reg_expect(PWR_STATUS, POWER_ON, "PWR_STATUS during the core reset");
        check(rst_core_n === 1'b0, "hk read outlasted the core reset");
        reg_read_word(REG_CTRL, value);
        check_equal(value, 32'd0, "CTRL read waiting across the core reset");
      end
    join
    ready_hold_low = 1'b0;
    expect_core_reset_values();
    wait_groups(1'b1);

    // the templates stay in the memories, only their valid flags are cleared
    restart_case();
    play_case();
    wait_core_cycles(case_info[INFO_EVENT] + $urandom_range(case_info[INFO_EVENT_LENGTH]));
    check(frames_matched > 0, "no frame before the second core reset");
    fork
      begin
        #(random_fraction(period_ns));
        core_reset_pulse(CORE_RESET_NS + random_fraction(300.0));
      end
      read_at_release(1'b1, 16);
    join
    expect_core_reset_values();

    restart_case();
    run_case(80);
    watch_power = 1'b0;
    expect_no_losses();
    expect_counter(TRIGGERS, trigger_count, "TRIGGERS");
  endtask

  // rst_hk_n alone in mid-traffic
  logic watch_power;
  initial watch_power = 1'b0;

  always @(posedge clk_core)
    if (watch_power && pwr_sw_en !== 1'b1)
      fail("pwr_sw_en fell");

  task automatic test_reset_hk();
    logic [31:0] value;
    watchdog_us = 1000.0;
    bring_up("traffic");
    play_case();
    ready_percent = 80;
    watch_power = 1'b1;
    wait_core_cycles(case_info[INFO_EVENT] + $urandom_range(case_info[INFO_EVENT_LENGTH]));

    // a read in flight keeps its request through the reset and is taken again
    hold_through_hk_reset = 1'b1;
    fork
      reg_read_word(REG_CTRL, value);
      begin
        #(random_fraction(150.0));
        hk_reset_pulse(HK_RESET_NS + random_fraction(200.0));
      end
    join
    hold_through_hk_reset = 1'b0;
    check_equal(value, 32'd1, "CTRL read across the housekeeping reset");
    check(frames_matched > 0, "no frame before the housekeeping reset");

    // a read that starts as the reset ends
    fork
      begin
        @(posedge clk_hk);
        #(random_fraction(50.0));
        hk_reset_pulse(HK_RESET_NS + random_fraction(100.0));
      end
      read_at_release(1'b0, 9);
    join
    reg_expect(PWR_STATUS, POWER_ON, "PWR_STATUS after the housekeeping reset");
    reg_expect(PWR_CTRL, 32'd1, "PWR_CTRL after the housekeeping reset");
    reg_expect(PWR_RAMP, RAMP_CYCLES, "PWR_RAMP after the housekeeping reset");
    reg_expect(REG_CTRL, 32'd1, "CTRL after the housekeeping reset");

    wait_case_done(case_info[INFO_LIMIT]);
    end_case();
    watch_power = 1'b0;
    expect_no_losses();
    expect_counter(TRIGGERS, trigger_count, "TRIGGERS");
  endtask

  // random configuration, traffic phase and ready pattern before a reset
  task automatic scramble_state();
    reg_write_word(TRIG_WINDOW, $urandom());
    change_raw_config($urandom());
    reg_write_word(TPL_ADDR, $urandom());
    reg_write_word(CH_PEAK + 12'h10, $urandom());
    reg_write_word(REG_CTRL, 32'd1);
    ready_percent = $urandom_range(100, 30);
    case_origin = now_time() - $urandom_range(2000);
    trigger_next = 0;
    case_playing = 1'b1;
    wait_core_cycles($urandom_range(600, 50));
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    logic [31:0] window;
    logic acked;
    real release_time;
    watchdog_us = 1500.0;
    bring_up("traffic");

    // core reset alone, a core write in progress from a random phase is done again
    scramble_state();
    window = $urandom() & 32'h03FF_01FF;
    ack_rise_time = 1.0e12;
    fork
      reg_write_word(TRIG_WINDOW, window);
      begin
        #(50.0 + random_fraction(150.0));
        core_reset_pulse(CORE_RESET_NS);
        release_time = $realtime;
      end
    join
    acked = ack_rise_time <= release_time + period_ns;
    wait (core_in_reset === 1'b0);
    reg_read_word(TRIG_WINDOW, value);
    if (value !== window && !(acked && value === 32'd0))
      fail($sformatf("TRIG_WINDOW reads %h after a short core reset during its write", value));
    expect_core_reset_values(value === window ? window : 32'd0);
    wait_groups(1'b1);

    // housekeeping reset alone, a write held through it is taken again
    scramble_state();
    watch_power = 1'b1;
    window = $urandom() & 32'h03FF_01FF;
    hold_through_hk_reset = 1'b1;
    fork
      reg_write_word(TRIG_WINDOW, window);
      begin
        #(random_fraction(250.0));
        hk_reset_pulse(HK_RESET_NS);
      end
    join
    hold_through_hk_reset = 1'b0;
    reg_expect(TRIG_WINDOW, window, "TRIG_WINDOW written across a short housekeeping reset");
    reg_expect(REG_CTRL, 32'd1, "CTRL across a short housekeeping reset");
    watch_power = 1'b0;

    // both together, as at power-on
    scramble_state();
    fork
      begin
        #(random_fraction(20.0));
        core_reset_pulse(BOTH_RESET_NS + 10.0);
      end
      begin
        #(random_fraction(10.0));
        hk_reset_pulse(BOTH_RESET_NS + 20.0);
      end
    join
    wait (core_in_reset === 1'b0);
    check(pwr_sw_en === 1'b0, "pwr_sw_en high after both resets");
    reg_expect(PWR_STATUS, POWER_OFF, "PWR_STATUS after both resets");
    reg_expect(PWR_CTRL, 32'd0, "PWR_CTRL after both resets");
    reg_expect(PWR_RAMP, 32'd200, "PWR_RAMP after both resets");
    expect_core_reset_values();

    // a core reset in every clk_core cycle of a core write: a write acknowledged
    // by the time of the release may have been cleared by the reset
    power_up_groups();
    for (int offset = 0; offset < 72; offset++) begin
      reg_write_word(TRIG_WINDOW, 32'd0);
      reg_write_word(REG_CTRL, 32'd1);
      window = {6'd0, 10'(offset + 1), 7'd0, 9'(offset)};
      ack_rise_time = 1.0e12;
      fork
        reg_write_word(TRIG_WINDOW, window);
        begin
          wait (reg_req === 1'b1);
          #(offset * period_ns);
          core_reset_pulse(CORE_RESET_NS);
          release_time = $realtime;
        end
      join
      acked = ack_rise_time <= release_time + period_ns;
      wait (core_in_reset === 1'b0);
      reg_read_word(TRIG_WINDOW, value);
      if (value !== window && !(acked && value === 32'd0))
        fail($sformatf("TRIG_WINDOW reads %h after a core reset %0d cycles into its write", value, offset));
      reg_expect(REG_CTRL, 32'd0, "CTRL after a core reset in a write");
    end

    // a housekeeping reset in every clk_hk cycle of a core write
    for (int offset = 0; offset < 12; offset++) begin
      reg_write_word(TRIG_WINDOW, 32'd0);
      window = {6'd0, 10'(offset + 3), 7'd0, 9'(offset + 2)};
      hold_through_hk_reset = offset[0];
      fork
        reg_write_word(TRIG_WINDOW, window);
        begin
          wait (reg_req === 1'b1);
          #(offset * 50.0 + random_fraction(50.0));
          hk_reset_pulse(HK_RESET_NS);
        end
      join
      hold_through_hk_reset = 1'b0;
      acked = !access_aborted;
      reg_read_word(TRIG_WINDOW, value);
      if (value !== window && !(!acked && value === 32'd0))
        fail($sformatf("TRIG_WINDOW reads %h after a housekeeping reset %0d cycles into its write", value, offset));
      reg_expect(REG_ID, ID_VALUE, "ID after a housekeeping reset in a write");
    end
    check(pwr_sw_en === 1'b1, "pwr_sw_en fell in the transfer sweep");

    // traffic is still right afterwards
    stop_case();
    core_reset_pulse(CORE_RESET_NS);
    wait (core_in_reset === 1'b0);
    restart_case();
    run_case(70);
  endtask

  // cases played once against the model
  task automatic test_model_case(input string name, input int ready);
    bring_up(name);
    run_case(ready);
    expect_no_losses();
    expect_counter(HITS_WRITTEN, case_info[INFO_HITS], "HITS_WRITTEN");
  endtask

  // frames and blocks that the bench builds itself
  function automatic logic [31:0] header_word(logic [7:0] number, logic [15:0] stamp);
    return {TYPE_CONTROL, KIND_HEADER, number, 4'd0, stamp};
  endfunction

  function automatic logic [31:0] trailer_word(logic [7:0] number, logic flagged, logic [7:0] dropped, logic [8:0] count);
    return {TYPE_CONTROL, KIND_TRAILER, number, flagged, dropped, 2'd0, count};
  endfunction

  task automatic expect_loose_frame(input logic [31:0] header, input logic [31:0] trailer, input string what);
    int waited;
    waited = 0;
    while (loose_trailers.size() == 0 && waited < 4000) begin
      @(posedge clk_core);
      waited++;
    end
    if (loose_trailers.size() == 0) begin
      fail({"no frame for ", what});
      return;
    end
    check_equal(loose_headers.pop_front(), header, {"header of ", what});
    check_equal(loose_trailers.pop_front(), trailer, {"trailer of ", what});
  endtask

  function automatic void clear_loose();
    loose_headers.delete();
    loose_trailers.delete();
    loose_blocks.delete();
    loose_block_words.delete();
  endfunction

  task automatic trigger_now(input logic [15:0] stamp);
    manual_time = stamp;
    manual_trigger = 1'b1;
    wait (manual_trigger === 1'b0);
    @(posedge clk_core);
  endtask

  task automatic wait_until_case_time(input longint offset);
    while (now_time() < case_origin + offset)
      @(posedge clk_core);
  endtask

  // Counted from the first clk_core edge after the group reset request falls,
  // the groups leave reset at the second edge, the strips two edges later, and
  // the first word that counts is written some four cycles after that. One
  // trigger for each window start from that edge's time stamp on reads ring
  // buffers 0 and 1 with W = 1, and the two must agree on every window. The
  // triggers wait until the up flag has reached clk_core (8 clk_hk cycles
  // after the request fell) and come one raw read of both rings apart.
  localparam int SWEEP_COUNT = 9;
  logic [15:0] sweep_base;

  task automatic sweep_writing_start(input int ramp);
    @(posedge pwr_sw_en);
    #(ramp * 50.0);
    @(posedge clk_core);
    sweep_base = TIME_BITS'(now_time());
    wait_core_cycles(72);
    for (int k = 0; k < SWEEP_COUNT; k++) begin
      trigger_now(sweep_base + 16'(k));
      wait_core_cycles(15);
    end
  endtask

  task automatic check_writing_start();
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] start;
    int whole;
    int cut;
    wait_core_cycles(300);
    check(loose_trailers.size() == SWEEP_COUNT, $sformatf("%0d frames for %0d triggers around the start of writing",
                                                          loose_trailers.size(), SWEEP_COUNT));
    check(loose_blocks.size() == 2 * SWEEP_COUNT, $sformatf("%0d raw blocks for %0d triggers around the start of writing",
                                                            loose_blocks.size(), SWEEP_COUNT));
    whole = 0;
    cut = 0;
    for (int k = 0; k < SWEEP_COUNT && 2 * k + 1 < loose_blocks.size(); k++) begin
      start = sweep_base + 16'(k);
      first = loose_blocks[2 * k];
      second = loose_blocks[2 * k + 1];
      if (verbose)
        $display("window at base + %0d: %h %0d, %h %0d", k, first, loose_block_words[2 * k],
                 second, loose_block_words[2 * k + 1]);
      check_equal(first & 32'hFFFE_FFFF, {TYPE_CONTROL, KIND_RAW_HEADER, 8'(triggers_accepted + k), 3'd0, 1'b0, start},
                  $sformatf("raw header of ring 0 at base + %0d", k));
      check_equal(second & 32'hFFFE_FFFF, {TYPE_CONTROL, KIND_RAW_HEADER, 8'(triggers_accepted + k), 3'd1, 1'b0, start},
                  $sformatf("raw header of ring 1 at base + %0d", k));
      if (raw_header_cut(first) != raw_header_cut(second) || loose_block_words[2 * k] != loose_block_words[2 * k + 1])
        fail($sformatf("ring buffers 0 and 1 disagree on the window at base + %0d", k));
      else if (!raw_header_cut(first))
        whole++;
      else if (whole > 0)
        fail($sformatf("window at base + %0d cut after a whole one", k));
      else
        cut++;
    end
    check(whole > 0 && cut > 0, $sformatf("windows from base to base + %0d do not span the start of writing",
                                          SWEEP_COUNT - 1));
    triggers_accepted += SWEEP_COUNT;
    clear_loose();
  endtask

  // raw blocks against the envelope, a stalled link, reads too new and before writing began
  task automatic test_raw_envelope();
    logic [15:0] stamp;
    watchdog_us = 800.0;
    load_case("raw_envelope");
    power_on_reset();
    reg_write_word(RAW_CONFIG, {12'd0, RING_MASK, 8'h10, 8'hFF});
    reg_write_word(REG_CTRL, 32'd1);
    raw_pre = 8'hFF;
    raw_length = 16;
    raw_mask = 8'(RING_MASK);

    // the groups came up less than 255 cycles ago, so no window word was written since
    power_up_groups();
    stamp = TIME_BITS'(now_time());
    trigger_now(stamp);
    expect_loose_frame(header_word(8'd0, stamp), trailer_word(8'd0, 1'b0, 8'd0, 9'd0), "the trigger right after power-up");
    wait_core_cycles(200);
    check(loose_blocks.size() == RING_BUFFERS, $sformatf("%0d raw blocks for the trigger right after power-up", loose_blocks.size()));
    for (int ring = 0; ring < RING_BUFFERS && ring < loose_blocks.size(); ring++) begin
      check_equal(loose_blocks[ring], {TYPE_CONTROL, KIND_RAW_HEADER, 8'd0, 3'(ring), 1'b1, stamp - 16'd255},
                  $sformatf("raw header of ring %0d before writing began", ring));
      check(loose_block_words[ring] == 0, "words from a ring buffer before writing began");
    end
    triggers_accepted = 1;
    clear_loose();

    // the next power-up, with one-word windows around the start of writing
    power_down_groups();
    reg_write_word(RAW_CONFIG, {16'h0003, 8'h01, 8'h00});
    raw_pre = 8'h00;
    raw_length = 1;
    raw_mask = 8'h03;
    fork
      power_up_groups();
      sweep_writing_start(RAMP_CYCLES);
    join
    check_writing_start();

    configure_case();
    play_case();
    fork
      begin
        wait_until_case_time(case_info[INFO_EVENT]);
        ready_hold_low = 1'b1;
        wait_until_case_time(case_info[INFO_EVENT] + case_info[INFO_EVENT_LENGTH]);
        ready_hold_low = 1'b0;
      end
      wait_case_done(case_info[INFO_LIMIT]);
    join
    end_case();
    expect_counter(DROPPED_TRIGGERS, 0, "DROPPED_TRIGGERS");
  endtask

  // hit buffer: first window after reset, late hits, a wrap, a full buffer turning over
  task automatic test_hit_buffer();
    logic [15:0] stamp;
    watchdog_us = 1500.0;
    load_case("late_hits");
    power_on_reset();
    reg_write_word(TRIG_WINDOW, {6'd0, 10'd12, 7'd0, 9'd500});
    reg_write_word(REG_CTRL, 32'd1);
    stamp = TIME_BITS'(now_time());
    trigger_now(stamp);
    expect_loose_frame(header_word(8'd0, stamp), trailer_word(8'd0, 1'b0, 8'd0, 9'd0), "the first window after reset");
    triggers_accepted = 1;

    power_up_groups();
    configure_case();
    run_case(100);
    expect_no_losses();

    // this case runs above the required rate, where the merges may drop
    // hits, so only the frames and their flags are judged
    switch_case("overwrite");
    run_case(100);
  endtask

  // power-down in a raw read, power-up with one template reloaded, test mode
  task automatic test_power();
    logic [31:0] value;
    watchdog_us = 1200.0;
    bring_up("power");
    play_case();
    fork
      begin
        wait_until_case_time(case_info[INFO_EVENT]);
        ready_hold_low = 1'b1;
        wait_core_cycles(120);
        lenient = 1'b1;
        fork
          reg_write_word(PWR_CTRL, 32'd0);
          begin
            wait_core_cycles(40);
            ready_hold_low = 1'b0;
          end
        join
        wait_power_status(32'h3F, POWER_OFF, "off");
      end
      wait_case_done(case_info[INFO_LIMIT]);
    join
    end_case();
    lenient = 1'b0;
    check(frames_seen == trigger_count, $sformatf("%0d frames for %0d triggers across the power-down", frames_seen, trigger_count));
    check(blocks_seen == 2 * trigger_count, $sformatf("%0d raw blocks for %0d triggers across the power-down", blocks_seen, trigger_count));
    check(cut_blocks > 0, "no raw block closed by the power-down");
    check(pwr_sw_en === 1'b0, "pwr_sw_en high after power-down");
    reg_expect(REG_STATUS, 32'd0, "STATUS with the groups off");
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID after power-down");
    templates_loaded = '0;

    // only strip 3 gets its template back, after a power-up without ramp wait
    power_up_groups(0);
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID after power-up");
    switch_case("power_up");
    run_case(100);
    expect_counter(DROPPED_TRIGGERS, 0, "DROPPED_TRIGGERS");

    // power-down while raw reads of every ring run back to back
    stop_case();
    reg_write_word(TRIG_WINDOW, 32'd0);
    reg_write_word(RAW_CONFIG, {12'd0, RING_MASK, 8'h10, 8'h00});
    raw_pre = 8'h00;
    raw_length = 16;
    raw_mask = 8'(RING_MASK);
    clear_loose();
    cut_blocks = 0;
    fork
      for (int k = 0; k < 8; k++) begin
        trigger_now(TIME_BITS'(now_time()));
        wait_core_cycles(40);
      end
      begin
        wait_core_cycles(140);
        power_down_groups();
      end
    join
    wait_core_cycles(1000);
    check(loose_trailers.size() == 8, $sformatf("%0d frames for 8 triggers in a power-down", loose_trailers.size()));
    check(loose_blocks.size() == 8 * RING_BUFFERS,
          $sformatf("%0d raw blocks for 8 triggers in a power-down", loose_blocks.size()));
    check(cut_blocks > 0 && cut_blocks < 8 * RING_BUFFERS, $sformatf("%0d raw blocks cut in a power-down", cut_blocks));
    clear_loose();

    // test mode holds the load switch and ignores the sequencer's group reset
    test_mode = 1'b1;
    repeat (2) @(posedge clk_hk);
    check(pwr_sw_en === 1'b1, "pwr_sw_en low in test mode with the sequencer off");
    run_bist(1'b0, ALL_PASS, "test mode with the sequencer off");
    test_mode = 1'b0;
    repeat (2) @(posedge clk_hk);
    check(pwr_sw_en === 1'b0, "pwr_sw_en high after test mode with the sequencer off");
  endtask

  // one BIST run to its end
  localparam int BIST_CYCLES = 5784;

  task automatic run_bist(input logic fails, input logic [31:0] pass, input string what);
    int waited;
    // test_mbist changes and the outputs are sampled at falling edges, so
    // that the count does not depend on how the simulator orders the bench
    // against the flops. It is k after the k-th rising edge that sees the rise.
    @(negedge clk_core);
    test_mbist = 1'b1;

    // A run left in its last 3 cycles may still report after this rise. The
    // results of the last run clear at the fourth edge, so done is judged
    // from there on.
    repeat (4)
      @(negedge clk_core);
    waited = 4;
    check(test_mbist_done === 1'b0, {"test_mbist_done held into a new run: ", what});
    while (test_mbist_done !== 1'b1 && waited < BIST_CYCLES + 400) begin
      @(negedge clk_core);
      waited++;
    end
    if (test_mbist_done !== 1'b1)
      fail({"BIST never finished: ", what});
    else if (waited != BIST_CYCLES)
      fail($sformatf("BIST took %0d cycles instead of %0d: %s", waited, BIST_CYCLES, what));
    check(test_mbist_fail === fails, {"test_mbist_fail: ", what});
    reg_expect(BIST_PASS, pass, {"BIST_PASS: ", what});
    @(posedge clk_core);
    test_mbist <= 1'b0;
    wait_core_cycles(8);
  endtask

  localparam int RESTART_OFFSET = 1925;
  int restart_offset;

  task automatic test_bist();
    logic [31:0] value;
    logic [15:0] stamp;
    watchdog_us = 1000.0;
    bring_up("bist_hits");
    run_case(90);

    // groups up: every memory passes, the valid flags stay cleared meanwhile
    fork
      run_bist(1'b0, ALL_PASS, "groups up");
      begin
        wait_core_cycles(400);
        reg_expect(TPL_VALID, 32'd0, "TPL_VALID in BIST");
        reg_write_word(TPL_VALID, 32'hFFFF_FFFF);
        reg_expect(TPL_VALID, 32'd0, "TPL_VALID written in BIST");
      end
    join
    reg_expect(REG_STATUS, 32'h5, "STATUS after a passing BIST");
    templates_loaded = '0;

    // the buffer is empty and the window lies in the BIST run
    stamp = TIME_BITS'(now_time() - 300);
    trigger_now(stamp);
    expect_loose_frame(header_word(8'(triggers_accepted), stamp), trailer_word(8'(triggers_accepted), 1'b1, 8'd0, 9'd0),
                       "the trigger right after BIST");
    triggers_accepted++;

    // no hits until the template is loaded again
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID after BIST");
    switch_case("bist_invalid");
    reg_write_word(TPL_VALID, 32'd0);
    run_case(100);
    switch_case("bist_hits");
    run_case(100);

    // groups off: their memories fail through the clamps
    power_down_groups();
    run_bist(1'b1, HIT_BUFFER_PASS, "groups off");
    reg_expect(REG_STATUS, 32'hC, "STATUS after a failing BIST");

    // a run left early never reports
    power_up_groups();
    @(posedge clk_core);
    test_mbist <= 1'b1;
    wait_core_cycles(1000);
    test_mbist <= 1'b0;
    wait_core_cycles(BIST_CYCLES);
    check(test_mbist_done === 1'b0, "test_mbist_done after a run left early");
    reg_expect(REG_STATUS, 32'h1, "STATUS after a run left early");

    // a run left for one cycle and entered again passes
    restart_offset = RESTART_OFFSET;
    void'($value$plusargs("restart_offset=%d", restart_offset));
    @(negedge clk_core);
    test_mbist = 1'b1;
    repeat (restart_offset)
      @(negedge clk_core);
    test_mbist = 1'b0;
    run_bist(1'b0, ALL_PASS, "a run entered again one cycle after it was left");
  endtask

  // BIST left for one cycle and entered again, at every cycle of one March
  // element of each memory kind. Cycles count from the cycle in which
  // test_mbist rises (cycle 0), as +restart_offset does. mbist_ctrl takes
  // test_mbist through a sync_2ff, so BIST mode is high from cycle 2. It
  // holds the flags clear in cycles 3 to 6 (bist_clear broadcast in cycles 4
  // to 7) and then broadcasts operation n from its flops in cycle 8 + n
  // (5,760 operations, one gap and 16 drain cycles put test_mbist_done high
  // from cycle 5,784). The hit buffer registers the operation beside
  // its macros, which apply it in cycle 6 + n. One stage carries it to the
  // groups, which register it at their pins and again at each macro, so the
  // template and ring-buffer macros apply it in cycle 8 + n. test_mbist drives
  // the macros' BIST enables through logic only, so leaving in cycle c takes
  // the BIST port from the operation that reaches a macro in cycle c.
  localparam int MARCH_FIRST_CYCLE = 8;
  localparam int HIT_BUFFER_LAG = 1;
  localparam int GROUP_LAG = 3;
  localparam int TEMPLATE_DEPTH = 64;
  localparam int TWO_PORT_DEPTH = 256;
  localparam int TEMPLATE_PHASE_OPS = 10 * TEMPLATE_DEPTH;
  // element 2, up (r1, w0): a read and a write at every address, and its last
  // write is the address that element 3 reads first
  localparam int SWEEP_ELEMENT = 2;

  // first and last operation of March C- element e in a phase of this depth
  function automatic int element_first_op(int depth, int element);
    return element == 0 ? 0 : depth + 2 * depth * (element - 1);
  endfunction

  function automatic int element_last_op(int depth, int element);
    return element_first_op(depth, element) + ((element == 0 || element == 5) ? depth : 2 * depth) - 1;
  endfunction

  // offsets as ranges, "1924-1925, 1927"
  function automatic string offset_ranges(int offsets [$]);
    string text;
    int first;
    text = "";
    for (int i = 0; i < offsets.size(); i++) begin
      if (i == 0 || offsets[i] != offsets[i-1] + 1)
        first = offsets[i];
      if (i == offsets.size() - 1 || offsets[i+1] != offsets[i] + 1) begin
        if (text != "")
          text = {text, ", "};
        text = {text, first == offsets[i] ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, offsets[i])};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // One run left in cycle `offset` alone and entered again in the next cycle.
  // test_mbist changes and the BIST outputs are sampled at falling edges of
  // clk_core, half a cycle from the edges at which the macros and the
  // synchronizer take it, since the SRAM models switch their clock between
  // the BIST and functional pins with the enable. Returns "" when the new
  // run ends with the expected verdict.
  task automatic restart_once(input int offset, input logic fails, input logic [31:0] pass,
                              output string problem, output int took);
    logic [31:0] value;
    logic fail_seen;
    problem = "";
    fail_seen = 1'b0;
    // The ring buffers write a sample in every cycle without BIST, at the
    // address of the time stamp. Every run starts at the same time stamp
    // phase, so that write meets the same March address in every simulator.
    do
      @(negedge clk_core);
    while (now_time() % TWO_PORT_DEPTH != 0);
    test_mbist = 1'b1;
    repeat (offset)
      @(negedge clk_core);
    test_mbist = 1'b0;
    @(negedge clk_core);
    test_mbist = 1'b1;

    // results of a run that finished within the synchronizer delay
    repeat (4)
      @(negedge clk_core);
    took = 4;
    if (test_mbist_done !== 1'b0)
      problem = "the results of the run that was left held into the new run";
    while (test_mbist_done !== 1'b1 && took < BIST_CYCLES + 400) begin
      fail_seen |= (test_mbist_fail !== 1'b0);
      @(negedge clk_core);
      took++;
    end
    if (test_mbist_done !== 1'b1)
      problem = "never finished";
    else begin
      if (took != BIST_CYCLES)
        problem = {problem, problem == "" ? "" : ", ", $sformatf("took %0d cycles", took)};
      if (test_mbist_fail !== fails || (!fails && fail_seen))
        problem = {problem, problem == "" ? "" : ", ", $sformatf("test_mbist_fail %b", test_mbist_fail)};
      reg_read_word(BIST_PASS, value);
      if (value !== pass)
        problem = {problem, problem == "" ? "" : ", ", $sformatf("BIST_PASS 0x%04h", value)};
    end
    @(negedge clk_core);
    test_mbist = 1'b0;
    wait_core_cycles(8);
  endtask

  // every offset of [first, last] with fault-free memories; returns the failing ones
  task automatic sweep_restarts(input string kind, input int first, input int last, ref int failing [$]);
    string problem;
    int took;
    int lengths [$];
    failing.delete();
    if (last < first) begin
      $display("SWEEP %s: no offset left between +sweep_first and +sweep_last", kind);
      return;
    end
    for (int offset = first; offset <= last; offset++) begin
      restart_once(offset, 1'b0, ALL_PASS, problem, took);
      lengths.push_back(took);
      if (problem != "") begin
        failing.push_back(offset);
        $display("SWEEP %s leave %0d: %s", kind, offset, problem);
      end
    end
    lengths.sort();
    $display("SWEEP %s: %0d offsets %0d to %0d, new runs done after %0d to %0d cycles, %0d fail: %s",
             kind, last - first + 1, first, last, lengths.size() ? lengths[0] : 0,
             lengths.size() ? lengths[lengths.size()-1] : 0, failing.size(), offset_ranges(failing));
  endtask

  task automatic test_bist_restart_sweep();
    string kind;
    string problem;
    int first;
    int last;
    int took;
    int limit_first;
    int limit_last;
    int template_op;
    int two_port_op;
    int template_failing [$];
    int two_port_failing [$];
    int offsets;
    logic template_on;
    logic two_port_on;
    watchdog_us = 45000.0;
    kind = "both";
    void'($value$plusargs("sweep_kind=%s", kind));
    limit_first = 0;
    limit_last = 1 << 30;
    void'($value$plusargs("sweep_first=%d", limit_first));
    void'($value$plusargs("sweep_last=%d", limit_last));
    restart_offset = RESTART_OFFSET;
    void'($value$plusargs("restart_offset=%d", restart_offset));
    template_on = (kind == "both" || kind == "template");
    two_port_on = (kind == "both" || kind == "two_port");
    if (!template_on && !two_port_on)
      fail({"unknown sweep kind ", kind});
    bring_up("bist_hits");
    offsets = 0;

    // 64x64 template memories, phase 1
    if (template_on) begin
      template_op = element_first_op(TEMPLATE_DEPTH, SWEEP_ELEMENT);
      first = MARCH_FIRST_CYCLE + GROUP_LAG + template_op;
      last = MARCH_FIRST_CYCLE + GROUP_LAG + element_last_op(TEMPLATE_DEPTH, SWEEP_ELEMENT);
      $display("SWEEP template: 64x64 memories, March element %0d (up r1,w0) is operations %0d to %0d, at the macros in cycles %0d to %0d",
               SWEEP_ELEMENT, template_op, element_last_op(TEMPLATE_DEPTH, SWEEP_ELEMENT), first, last);
      first = first > limit_first ? first : limit_first;
      last = last < limit_last ? last : limit_last;
      if (last >= first)
        $display("SWEEP template: leaving in cycles %0d to %0d", first, last);
      sweep_restarts("template", first, last, template_failing);
      offsets += last >= first ? last - first + 1 : 0;
    end

    // 256x32 ring buffers and hit-buffer memories, phase 2 (port A)
    if (two_port_on) begin
      two_port_op = TEMPLATE_PHASE_OPS + element_first_op(TWO_PORT_DEPTH, SWEEP_ELEMENT);
      first = MARCH_FIRST_CYCLE + HIT_BUFFER_LAG + two_port_op;
      last = MARCH_FIRST_CYCLE + GROUP_LAG + TEMPLATE_PHASE_OPS + element_last_op(TWO_PORT_DEPTH, SWEEP_ELEMENT);
      $display("SWEEP two_port: 256x32 memories port A, March element %0d (up r1,w0) is operations %0d to %0d, at the hit-buffer macros in cycles %0d to %0d and at the ring buffers in cycles %0d to %0d",
               SWEEP_ELEMENT, two_port_op, TEMPLATE_PHASE_OPS + element_last_op(TWO_PORT_DEPTH, SWEEP_ELEMENT),
               first, last - GROUP_LAG + HIT_BUFFER_LAG, first - HIT_BUFFER_LAG + GROUP_LAG, last);
      first = first > limit_first ? first : limit_first;
      last = last < limit_last ? last : limit_last;
      if (last >= first)
        $display("SWEEP two_port: leaving in cycles %0d to %0d", first, last);
      sweep_restarts("two_port", first, last, two_port_failing);
      offsets += last >= first ? last - first + 1 : 0;
    end

    // with the groups off their memories read failing through the clamps, also after a restart
    power_down_groups();
    restart_once(restart_offset, 1'b1, HIT_BUFFER_PASS, problem, took);
    $display("SWEEP groups off, leave %0d: %s", restart_offset, problem == "" ? "fails with only the hit buffer passing" : problem);

    if (template_failing.size() + two_port_failing.size() > 0)
      fail($sformatf("BIST restart sweep: %0d of %0d offsets fail (template: %s; two_port: %s)",
                     template_failing.size() + two_port_failing.size(), offsets,
                     offset_ranges(template_failing), offset_ranges(two_port_failing)));
    if (problem != "")
      fail($sformatf("run entered again %0d cycles after BIST rose, with the groups off: %s", restart_offset, problem));
  endtask

  // register map, template writes against reads, valid flags against their clear, counters
  task automatic expect_field(input logic [11:0] addr, input logic [31:0] mask, input string name);
    reg_write_word(addr, 32'hFFFF_FFFF);
    reg_expect(addr, mask, {name, " written with ones"});
    reg_write_word(addr, 32'h0);
    reg_expect(addr, 32'h0, {name, " written with zeros"});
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

  task automatic expect_identity(input string when);
    reg_expect(REG_ID, ID_VALUE, {"ID ", when});
    reg_expect(REG_REVISION, revision_value, {"REVISION ", when});
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [8];
    watchdog_us = 3000.0;
    read_revision_file();
    load_case("template_rewrite");
    power_on_reset();

    // reset values with the groups off
    expect_identity("after reset");
    reg_expect(REG_STATUS, 32'd0, "STATUS after reset");
    reg_expect(PWR_STATUS, POWER_OFF, "PWR_STATUS after reset");
    reg_expect(PWR_CTRL, 32'd0, "PWR_CTRL after reset");
    reg_expect(PWR_RAMP, 32'd200, "PWR_RAMP after reset");
    expect_core_reset_values();
    for (int address = 9; address <= 13; address++)
      reg_expect(12'(address), 32'd0, $sformatf("register %h after reset", address));

    // read-write fields
    expect_field(TRIG_WINDOW, 32'h03FF_01FF, "TRIG_WINDOW");
    expect_field(RAW_CONFIG, {12'd0, RING_MASK, 16'h1FFF}, "RAW_CONFIG");
    expect_field(TPL_ADDR, 32'h0000_037F, "TPL_ADDR");
    expect_field(TPL_DATA_LOW, 32'hFFFF_FFFF, "TPL_DATA_LOW");
    expect_field(TPL_DATA_HIGH, 32'hFFFF_FFFF, "TPL_DATA_HIGH");
    expect_field(PWR_RAMP, 32'h0000_FFFF, "PWR_RAMP");
    reg_write_word(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'd1, "CTRL written with ones");
    reg_write_word(REG_CTRL, 32'd0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      expect_field(CH_BASELINE + 12'(4 * channel), 32'h0FFF_7FFF, $sformatf("CH_BASELINE %0d", channel));
      expect_field(CH_HOLD + 12'(4 * channel), 32'h83FF_003F, $sformatf("CH_HOLD %0d", channel));
      expect_field(CH_PEAK + 12'(4 * channel), 32'h00FF_0FFF, $sformatf("CH_PEAK %0d", channel));
      expect_field(CH_FEATURE + 12'(4 * channel), 32'h000F_3F0F, $sformatf("CH_FEATURE %0d", channel));
    end

    // every channel register holds its own value, and reading it changes nothing
    for (int address = 12'h100; address < CHANNEL_END; address++)
      reg_write_word(12'(address), 32'h0F0F_0F0F ^ (address * 32'h0001_0103));
    repeat (2)
      for (int address = 12'h100; address < CHANNEL_END; address++) begin
        reg_read_word(12'(address), value);
        check_equal(value, (32'h0F0F_0F0F ^ (address * 32'h0001_0103)) & channel_mask(address[1:0]),
                    $sformatf("channel register %h", address));
      end
    for (int address = 12'h100; address < CHANNEL_END; address++)
      reg_write_word(12'(address), 32'd0);

    // read-only and unmapped words, from a master that lowers its request late
    request_linger = 3;
    for (int address = 0; address <= 14; address++)
      if (address == 0 || address == 2 || address >= 9) begin
        reg_read_word(12'(address), value);
        reg_write_word(12'(address), ~value);
        reg_expect(12'(address), value, $sformatf("read-only register %h after a write", address));
      end
    reg_write_word(REG_REVISION, 32'hFFFF_FFFF);
    reg_expect(REG_REVISION, revision_value, "REVISION after a write");
    reg_write_word(PWR_STATUS, 32'hFFFF_FFFF);
    reg_expect(PWR_STATUS, POWER_OFF, "PWR_STATUS after a write");
    unmapped = '{12'h00F, 12'h0FF, CHANNEL_END, 12'h13F, 12'h800, 12'hEFF, 12'hF03, 12'hFFF};
    foreach (unmapped[i]) begin
      reg_write_word(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'd0, $sformatf("unmapped address %h", unmapped[i]));
    end
    request_linger = 0;

    // the group reset request clears TPL_VALID and wins over a write
    reg_write_word(TPL_VALID, 32'hFFFF_FFFF);
    reg_expect(TPL_VALID, 32'd0, "TPL_VALID written with the groups off");
    power_up_groups();
    expect_field(TPL_VALID, 32'(ALL_CHANNELS), "TPL_VALID");

    // dropped triggers with run low reach the next trailer
    reg_write_word(TRIG_WINDOW, 32'd0);
    for (int i = 0; i < 3; i++)
      trigger_now(16'(i));
    expect_counter(DROPPED_TRIGGERS, 3, "DROPPED_TRIGGERS with run low");
    reg_write_word(REG_CTRL, 32'd1);
    trigger_now(16'(now_time()));
    wait_core_cycles(300);
    check(loose_trailers.size() == 1, "no frame after the dropped triggers");
    if (loose_trailers.size() == 1)
      check_equal(trailer_dropped(loose_trailers[0]), 8'd3, "dropped count in the trailer");
    loose_headers.delete();
    loose_trailers.delete();
    reg_write_word(REG_CTRL, 32'h3);
    expect_counter(DROPPED_TRIGGERS, 0, "DROPPED_TRIGGERS after the clear");
    expect_counter(TRIGGERS, 0, "TRIGGERS after the clear");
    reg_expect(REG_CTRL, 32'd1, "CTRL after the clear");
    expect_identity("with the groups up");
    triggers_accepted = 1;

    // templates rewritten with the same words while the strips read them
    configure_case();
    play_case();
    fork
      wait_case_done(case_info[INFO_LIMIT]);
      begin
        repeat (2) load_templates(template_channels);
        expect_identity("in a run");
      end
    join
    end_case();
    expect_no_losses();
    expect_counter(HITS_WRITTEN, case_info[INFO_HITS], "HITS_WRITTEN");
    expect_counter(TRIGGERS, trigger_count, "TRIGGERS");
    reg_write_word(REG_CTRL, 32'h3);
    expect_counter(HITS_WRITTEN, 0, "HITS_WRITTEN after the clear");
    expect_counter(TRIGGERS, 0, "TRIGGERS after the clear");

    // identity words in BIST, with the groups off and across each reset
    fork
      run_bist(1'b0, ALL_PASS, "groups up");
      begin
        wait_core_cycles(400);
        expect_identity("in BIST");
      end
    join
    expect_identity("after BIST");
    power_down_groups();
    expect_identity("with the groups off");
    fork
      core_reset_pulse(CORE_RESET_NS);
      begin
        wait (rst_core_n === 1'b0);
        reg_expect(REG_REVISION, revision_value, "REVISION read across rst_core_n");
      end
    join
    expect_identity("after rst_core_n");
    hk_reset_pulse(HK_RESET_NS);
    expect_identity("after rst_hk_n");
  endtask

  // counter clear against events around the landing of the write
  localparam int KIND_ACCEPTED = 0;
  localparam int KIND_DROPPED = 1;
  localparam int KIND_WRITTEN = 2;
  localparam int KIND_LOST = 3;
  localparam int COUNTERS = 4;
  localparam logic [CHANNELS-1:0] STRIP0_CHANNELS = CHANNELS'(8'b0101_0101);

  int trial_seen [int];
  int trial_total [int];
  logic [31:0] trial_after [COUNTERS];
  int trial_frames;

  function automatic string kind_name(int kind);
    case (kind)
      KIND_ACCEPTED: return "trigger accepted";
      KIND_DROPPED: return "trigger dropped";
      KIND_WRITTEN: return "hits written";
      default: return "hits lost";
    endcase
  endfunction

  function automatic logic [11:0] kind_counter(int kind);
    case (kind)
      KIND_ACCEPTED: return TRIGGERS;
      KIND_DROPPED: return DROPPED_TRIGGERS;
      KIND_WRITTEN: return HITS_WRITTEN;
      default: return LOST_HITS;
    endcase
  endfunction

  // LOST_HITS to TRIGGERS lie at 0x009 to 0x00C
  function automatic string counter_name(int index);
    case (index)
      0: return "LOST_HITS";
      1: return "DROPPED_TRIGGERS";
      2: return "HITS_WRITTEN";
      default: return "TRIGGERS";
    endcase
  endfunction

  function automatic logic kind_run(int kind);
    return kind != KIND_DROPPED;
  endfunction

  // clk_hk edges between the edge that places the events and the request
  function automatic int kind_lead(int kind);
    return (kind == KIND_WRITTEN || kind == KIND_LOST) ? 12 : 0;
  endfunction

  task automatic place_event(input int kind);
    if (kind == KIND_ACCEPTED || kind == KIND_DROPPED) begin
      manual_time = TIME_BITS'(now_time());
      manual_trigger = 1'b1;
    end else begin
      pulse_cycle = core_cycle + 1;
      pulse_channels = STRIP0_CHANNELS;
    end
  endtask

  // One trial places the events `offset` clk_core cycles after a clk_hk edge
  // and raises a request a fixed number of clk_hk edges after it, either a
  // read of the kind's counter or a write of CTRL that clears the counters.
  // The clocks keep their phase for the whole run, so a read and a clear of
  // the same offset land in the same clk_core cycle.
  task automatic clear_trial(input int kind, input int offset, input logic clear, output logic [31:0] sampled);
    logic [31:0] start_count;
    logic [31:0] value;
    reg_write_word(REG_CTRL, {31'd0, kind_run(kind)});
    if (!clear)
      reg_read_word(kind_counter(kind), start_count);
    clear_loose();
    repeat (4) @(posedge clk_hk);

    @(posedge clk_hk);
    fork
      begin
        @(negedge clk_core);
        repeat (offset) @(negedge clk_core);
        place_event(kind);
      end
      begin
        repeat (kind_lead(kind)) @(posedge clk_hk);
        if (kind == KIND_LOST)
          reg_write_word(PWR_CTRL, 32'd0);
        if (clear)
          reg_write_word(REG_CTRL, {30'd0, 1'b1, kind_run(kind)});
        else
          reg_read_word(kind_counter(kind), sampled);
      end
    join

    // frames leave 128 cycles after the window, and the groups power up again
    wait_core_cycles(PULSE_SAMPLES + 200);
    pulse_channels = '0;
    if (kind == KIND_LOST) begin
      wait_power_status(32'h3F, POWER_OFF, "off");
      power_up_groups();
      reg_write_word(TPL_VALID, 32'(STRIP0_CHANNELS));
      wait_core_cycles(400);
    end
    trial_frames = loose_trailers.size();

    if (clear) begin
      for (int index = 0; index < COUNTERS; index++)
        reg_read_word(LOST_HITS + 12'(index), trial_after[index]);
    end else begin
      reg_read_word(kind_counter(kind), value);
      trial_seen[offset] = int'(sampled - start_count);
      trial_total[offset] = int'(value - start_count);
      if (verbose)
        $display("%t %s at offset %0d: %0d of %0d seen", $realtime, kind_name(kind), offset,
                 trial_seen[offset], trial_total[offset]);
    end
  endtask

  task automatic read_trial(input int kind, input int offset);
    logic [31:0] sampled;
    if (!trial_seen.exists(offset))
      clear_trial(kind, offset, 1'b0, sampled);
  endtask

  // The read of an offset returns the events counted before its cycle, and a
  // clear landing in that cycle must keep exactly the others.
  task automatic sweep_clear(input int kind, input int first, input int last, input int events, output int lead_end);
    logic [31:0] sampled;
    int low;
    int high;
    int middle;
    int tail_end;
    int expected;
    int several;
    string label;
    lead_end = first;
    read_trial(kind, first);
    read_trial(kind, last);
    if (trial_seen[first] != events || trial_total[first] != events || trial_seen[last] != 0 || trial_total[last] != events) begin
      fail($sformatf("counter sweep of %s: offsets %0d to %0d do not span the landing (%0d and %0d of %0d seen, %0d events)",
                     kind_name(kind), first, last, trial_seen[first], trial_seen[last], trial_total[first], events));
      return;
    end

    // first offset whose events are not all seen, last offset with one seen
    low = first;
    high = last;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      read_trial(kind, middle);
      if (trial_seen[middle] < events)
        high = middle;
      else
        low = middle;
    end
    lead_end = high;
    low = first;
    high = last;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      read_trial(kind, middle);
      if (trial_seen[middle] > 0)
        low = middle;
      else
        high = middle;
    end
    tail_end = low;

    several = 0;
    for (int offset = lead_end - 3; offset <= tail_end + 3; offset++) begin
      read_trial(kind, offset);
      if (trial_total[offset] != events)
        fail($sformatf("counter sweep of %s: %0d events at offset %0d, expected %0d", kind_name(kind),
                       trial_total[offset], offset, events));
      if (offset > lead_end - 3 && trial_seen[offset] > trial_seen[offset - 1])
        fail($sformatf("counter sweep of %s: a read at offset %0d sees more events than one at %0d", kind_name(kind),
                       offset, offset - 1));
      if (offset > lead_end - 3 && trial_seen[offset - 1] - trial_seen[offset] > several)
        several = trial_seen[offset - 1] - trial_seen[offset];

      clear_trial(kind, offset, 1'b1, sampled);
      label = $sformatf("after a clear with %s at offset %0d", kind_name(kind), offset);
      for (int index = 0; index < COUNTERS; index++) begin
        expected = LOST_HITS + 12'(index) == kind_counter(kind) ? trial_total[offset] - trial_seen[offset] : 0;
        if (trial_after[index] !== 32'(expected))
          fail($sformatf("counter clear: %s reads %0d %s, expected %0d (%0d counted in all, %0d by a read at that offset)",
                         counter_name(index), trial_after[index], label, expected, trial_total[offset], trial_seen[offset]));
      end
      if (kind == KIND_ACCEPTED && trial_after[3] !== 32'(trial_frames - trial_seen[offset]))
        fail($sformatf("counter clear: TRIGGERS reads %0d %s, and %0d frames came of triggers from the clear's cycle on",
                       trial_after[3], label, trial_frames - trial_seen[offset]));
    end
    $display("counter sweep of %s: clears at offsets %0d to %0d, the landing passes the events from offset %0d to %0d, at most %0d counted in one cycle",
             kind_name(kind), lead_end - 3, tail_end + 3, lead_end, tail_end + 1, several);
    if (kind == KIND_LOST && several < 2)
      fail($sformatf("counter sweep of lost hits: at most %0d lost in one cycle", several));
  endtask

  task automatic setup_pulse_channels();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (STRIP0_CHANNELS[channel]) begin
        reg_write_word(CH_BASELINE + 12'(4 * channel), {4'd0, 12'd25, 1'b0, 3'd4, 12'd200});
        reg_write_word(CH_PEAK + 12'(4 * channel), {8'd0, 8'd226, 4'd0, 12'd40});
        reg_write_word(CH_FEATURE + 12'(4 * channel), {12'd0, 4'd8, 2'd0, 6'd20, 4'd0, 4'd2});
        reg_write_word(CH_HOLD + 12'(4 * channel), {1'b1, 5'd0, 10'd300, 10'd0, 6'd8});
      end
  endtask

  // strips run only with a valid template, so the pulsed ones take an empty one
  task automatic load_empty_templates();
    reg_write_word(TPL_DATA_LOW, 32'd0);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (STRIP0_CHANNELS[channel])
        for (int word = 0; word < 64; word++) begin
          reg_write_word(TPL_ADDR, {22'd0, 2'(channel / STRIPS), 1'b0, 1'(channel % STRIPS), 6'(word)});
          reg_write_word(TPL_DATA_HIGH, 32'd0);
        end
    reg_write_word(TPL_VALID, 32'(STRIP0_CHANNELS));
  endtask

  task automatic test_counter_clear();
    int first;
    int last;
    int written;
    int unused;
    watchdog_us = 1500.0;
    power_on_reset();
    power_up_groups();
    setup_pulse_channels();
    load_empty_templates();
    reg_write_word(TRIG_WINDOW, 32'd0);
    wait_core_cycles(400);

    for (int kind = KIND_ACCEPTED; kind <= KIND_WRITTEN; kind++) begin
      trial_seen.delete();
      trial_total.delete();
      sweep_clear(kind, 0, kind == KIND_WRITTEN ? 160 : 40, kind == KIND_WRITTEN ? 4 : 1, written);
    end

    // Hits are lost while the groups stop with their up flag low, until the
    // clamps close 4 clk_hk cycles later, a few cycles after the clear lands.
    // The sweep ends at the last offset whose hits still reach the merge and
    // starts a clk_hk cycle at a time before it, where a read sees them all.
    trial_seen.delete();
    trial_total.delete();
    last = written + 48;
    read_trial(KIND_LOST, last);
    while (trial_total[last] == 0 && last > written) begin
      last--;
      read_trial(KIND_LOST, last);
    end
    first = last - 8;
    read_trial(KIND_LOST, first);
    while (trial_seen[first] != 4 && first > last - 32) begin
      first -= 8;
      read_trial(KIND_LOST, first);
    end
    sweep_clear(KIND_LOST, first, last, 4, unused);
  endtask

  function automatic logic [31:0] channel_mask(logic [1:0] offset);
    case (offset)
      2'd0: return 32'h0FFF_7FFF;
      2'd1: return 32'h83FF_003F;
      2'd2: return 32'h00FF_0FFF;
      default: return 32'h000F_3F0F;
    endcase
  endfunction

  // runs
  initial begin
    seed = 1;
    verbose = $test$plusargs("verbose");
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_us = 2000.0;
    hk_phase_ns = $urandom_range(49999) / 1000.0;
    hk_start = 1'b1;
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

  // watchdog, set per run at time 0
  real watchdog_us;
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail("watchdog expired");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "reset_core": test_reset_core();
      "reset_hk": test_reset_hk();
      "reset_min": test_reset_min();
      "baseline": test_model_case("baseline", 100);
      "pileup": test_model_case("pileup", 100);
      "charge": test_model_case("charge", 60);
      "raw_envelope": test_raw_envelope();
      "hit_buffer": test_hit_buffer();
      "power": test_power();
      "bist": test_bist();
      "bist_restart_sweep": test_bist_restart_sweep();
      "registers": begin
        test_registers();
        stop_case();
        triggers_accepted = 0;
        order_known = 1'b0;
        test_counter_clear();
      end
      "counter_clear": test_counter_clear();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

endmodule
