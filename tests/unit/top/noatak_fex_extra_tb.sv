`timescale 1ns / 1ps

module noatak_fex_extra_tb;
  import noatak_pkg::*;

  // housekeeping registers
  localparam logic [11:0] PWR_CTRL = 12'hF00;
  localparam logic [11:0] PWR_RAMP = 12'hF01;
  localparam logic [11:0] PWR_STATUS = 12'hF02;

  // core registers
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] TRIG_WINDOW = 12'h003;
  localparam logic [11:0] RAW_CONFIG = 12'h004;
  localparam logic [11:0] TPL_ADDR = 12'h005;
  localparam logic [11:0] TPL_DATA_LOW = 12'h006;
  localparam logic [11:0] TPL_DATA_HIGH = 12'h007;
  localparam logic [11:0] TPL_VALID = 12'h008;
  localparam logic [11:0] LOST_HITS = 12'h009;
  localparam logic [11:0] HITS_WRITTEN = 12'h00B;
  localparam logic [11:0] TRIGGERS = 12'h00C;
  localparam logic [11:0] BIST_PASS = 12'h00D;
  localparam logic [11:0] CH_BASELINE = 12'h100;
  localparam logic [11:0] CH_HOLD = 12'h101;
  localparam logic [11:0] CH_PEAK = 12'h102;
  localparam logic [11:0] CH_FEATURE = 12'h103;

  localparam logic [31:0] POWER_ON = 32'h0C;
  localparam logic [CHANNELS-1:0] ALL_CHANNELS = '1;
  localparam logic [31:0] ALL_PASS = 32'((64'd1 << (GROUPS * GROUP_MEMS + TOP_MEMS)) - 1);

  // flat input at the pedestal, spikes well over the peak threshold
  localparam logic [11:0] PEDESTAL = 12'd200;
  localparam logic [11:0] SPIKE = 12'd1000;

  // link words
  localparam logic [1:0] KIND_HEADER = 2'b00;
  localparam logic [1:0] KIND_TRAILER = 2'b01;
  localparam logic [1:0] KIND_RAW_HEADER = 2'b10;

  // clocks
  localparam real HK_PHASE_NS = 17.3;

  real period_ns;
  logic clk_core;
  logic clk_hk;

  initial begin
    clk_core = 1'b0;
    period_ns = 6.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_hk = 1'b0;
    #(HK_PHASE_NS);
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
  int errors = 0;
  string first_error = "";
  string test_name;

  function automatic void fail(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    $display("BENCH FAIL %s (at %t)", message, $realtime);
  endfunction

  task automatic finish_run();
    repeat (4) @(posedge clk_core);
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // nothing is judged before a core reset has been seen at a clock edge
  longint core_cycle = 0;
  longint ts_zero_cycle = 0;
  int release_edges = 0;
  logic core_in_reset = 1'b1;
  logic reset_seen = 1'b0;

  // the time stamp reads 0 after the second clk_core edge that sees the release
  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n !== 1'b1) begin
      release_edges <= 0;
      core_in_reset <= 1'b1;
      reset_seen <= 1'b1;
    end else if (release_edges < 2) begin
      release_edges <= release_edges + 1;
      if (release_edges == 1) begin
        ts_zero_cycle <= core_cycle + 1;
        core_in_reset <= 1'b0;
      end
    end
  end

  function automatic logic [TIME_BITS-1:0] now_time();
    return TIME_BITS'(core_cycle - ts_zero_cycle);
  endfunction

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // samples, triggers and ro_ready, driven after each edge for the next one
  logic [CHANNELS-1:0] spike_channels = '0;
  longint spike_first = 0;
  int spike_count = 0;
  int spike_spacing = 6;
  int spike_stagger = 0;
  logic manual_trigger = 1'b0;
  logic [TIME_BITS-1:0] manual_time = '0;

  typedef enum {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HIGH;

  // spikes, or a count on every channel
  typedef enum {ADC_SPIKES, ADC_COUNTING} adc_mode_t;
  adc_mode_t adc_mode = ADC_SPIKES;

  // each channel's sample rises by 7 a cycle, channels 512 apart
  localparam int COUNT_STEP = 7;
  localparam int COUNT_CHANNEL_STEP = 512;

  function automatic logic [11:0] counting_sample(longint cycle, int channel);
    return 12'(COUNT_STEP * cycle + COUNT_CHANNEL_STEP * channel);
  endfunction

  function automatic logic spike_at(longint cycle, int channel);
    longint distance;
    distance = cycle - spike_first - channel * spike_stagger;
    return spike_count > 0 && distance >= 0 && distance % spike_spacing == 0
           && distance / spike_spacing < spike_count;
  endfunction

  always @(posedge clk_core) begin
    for (int channel = 0; channel < CHANNELS; channel++)
      case (adc_mode)
        ADC_COUNTING: adc_data[SAMPLE_BITS * channel +: SAMPLE_BITS] <= counting_sample(core_cycle + 1, channel);
        default:
          adc_data[SAMPLE_BITS * channel +: SAMPLE_BITS] <=
            spike_channels[channel] && spike_at(core_cycle + 1, channel) ? PEDESTAL + SPIKE : PEDESTAL;
      endcase

    trig_valid <= manual_trigger;
    if (manual_trigger) begin
      trig_time <= manual_time;
      manual_trigger = 1'b0;
    end

    case (ready_mode)
      READY_HIGH: ro_ready <= 1'b1;
      READY_LOW: ro_ready <= 1'b0;
      default: ro_ready <= $urandom_range(1);
    endcase
  end

  // one cycle of trig_valid after the next edge
  task automatic trigger_at(input logic [TIME_BITS-1:0] stamp);
    manual_time = stamp;
    manual_trigger = 1'b1;
    wait (manual_trigger == 1'b0);
  endtask

  task automatic spikes(input logic [CHANNELS-1:0] channels, input longint first, input int count, input int spacing,
                        input int stagger = 0);
    spike_channels = channels;
    spike_first = first;
    spike_count = count;
    spike_spacing = spacing;
    spike_stagger = stagger;
  endtask

  task automatic drive_idle_inputs();
    trig_valid = 1'b0;
    trig_time = '0;
    ro_ready = 1'b1;
    ready_mode = READY_HIGH;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_mbist = 1'b0;
    test_scan_in = '0;
    adc_data = {CHANNELS{PEDESTAL}};
    adc_mode = ADC_SPIKES;
    spike_count = 0;
  endtask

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

  // four-phase master, driven 1 ns after a clk_hk edge and judged at the edge
  localparam real MASTER_DELAY_NS = 1.0;
  localparam int ACCESS_LIMIT = 400;

  logic ack_at_edge;
  logic [31:0] rdata_at_edge;
  longint hk_edge = 0;
  longint ack_edge = -1;

  always @(posedge clk_hk) begin
    ack_at_edge <= reg_ack;
    rdata_at_edge <= reg_rdata;
    hk_edge <= hk_edge + 1;
  end

  task automatic master_edge();
    @(posedge clk_hk);
    #(MASTER_DELAY_NS);
  endtask

  // a run that bounds the wait names the rule behind the bound in the failure
  task automatic reg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int limit = ACCESS_LIMIT, input string rule = "");
    int waited;
    #(MASTER_DELAY_NS);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;

    waited = 0;
    do begin
      master_edge();
      waited++;
    end while (ack_at_edge !== 1'b1 && waited < limit);
    ack_edge = ack_at_edge === 1'b1 ? hk_edge : -1;
    if (ack_at_edge !== 1'b1 && rule != "")
      fail($sformatf("%s: no reg_ack for %s of %h within %0d clk_hk edges", rule, write ? "write" : "read", addr,
                     limit));
    else if (ack_at_edge !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    rdata = rdata_at_edge;
    reg_req <= 1'b0;

    waited = 0;
    do begin
      master_edge();
      waited++;
    end while (ack_at_edge !== 1'b0 && waited < ACCESS_LIMIT);
    if (ack_at_edge !== 1'b0)
      fail($sformatf("reg_ack stuck high after %h", addr));
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data, input int limit = ACCESS_LIMIT,
                                input string rule = "");
    logic [31:0] unused;
    reg_access(1'b1, addr, data, unused, limit, rule);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data, input int limit = ACCESS_LIMIT,
                               input string rule = "");
    reg_access(1'b0, addr, '0, data, limit, rule);
    if ($isunknown(data))
      fail($sformatf("unknown read data from %h", addr));
  endtask

  // link monitor
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [31:0] previous_data;
  logic previous_last;
  logic frame_open = 1'b0;
  logic block_open = 1'b0;
  logic high_pending = 1'b0;
  logic [31:0] high_word;
  logic [7:0] open_number;
  logic [15:0] open_stamp;
  logic [63:0] open_records [$];
  int words_taken = 0;

  // the test may declare the link idle, and any word then fails
  logic link_quiet = 1'b0;

  // In test mode a reset pulse can fall between two edges, where the clocked
  // monitor cannot see it. It is latched here, so the word held before it is
  // not expected after it.
  logic reset_pulsed = 1'b0;

  always @(negedge rst_core_n)
    reset_pulsed = 1'b1;

  // finished frames
  logic [7:0] frame_number [$];
  logic [15:0] frame_stamp [$];
  logic frame_incomplete [$];
  logic [8:0] frame_count [$];
  int frame_first [$];
  logic [63:0] frame_records [$];

  // raw blocks, counted once closed
  logic [7:0] block_number [$];
  logic [2:0] block_ring [$];
  logic block_cut [$];
  logic [15:0] block_time [$];
  int block_first [$];
  logic [29:0] block_words [$];
  int blocks_closed = 0;

  function automatic void clear_frames();
    frame_number.delete();
    frame_stamp.delete();
    frame_incomplete.delete();
    frame_count.delete();
    frame_first.delete();
    frame_records.delete();
    block_number.delete();
    block_ring.delete();
    block_cut.delete();
    block_time.delete();
    block_first.delete();
    block_words.delete();
    blocks_closed = 0;
  endfunction

  function automatic int frame_records_sent(int frame);
    return (frame + 1 < frame_first.size() ? frame_first[frame + 1] : frame_records.size()) - frame_first[frame];
  endfunction

  function automatic int block_words_sent(int block);
    return (block + 1 < block_first.size() ? block_first[block + 1] : block_words.size()) - block_first[block];
  endfunction

  function automatic void take_word(logic [31:0] word, logic last);
    words_taken++;
    case (word[31:30])
      WORD_CONTROL: begin
        if (high_pending)
          fail($sformatf("control word %h between the two words of a record", word));
        case (word[29:28])
          KIND_HEADER: begin
            if (frame_open || block_open)
              fail($sformatf("frame header %h inside a frame or block", word));
            if (last)
              fail("ro_last on a frame header");
            frame_open = 1'b1;
            open_number = word[27:20];
            open_stamp = word[15:0];
            open_records.delete();
          end
          KIND_TRAILER: begin
            if (!frame_open || block_open)
              fail($sformatf("trailer %h outside a frame", word));
            else begin
              if (!last)
                fail("trailer without ro_last");
              if (word[27:20] != open_number)
                fail($sformatf("trailer number %0d in frame %0d", word[27:20], open_number));
              if (word[8:0] != 9'(open_records.size()))
                fail($sformatf("trailer counts %0d records, frame holds %0d", word[8:0], open_records.size()));
              frame_number.push_back(open_number);
              frame_stamp.push_back(open_stamp);
              frame_incomplete.push_back(word[19]);
              frame_count.push_back(word[8:0]);
              frame_first.push_back(frame_records.size());
              foreach (open_records[i])
                frame_records.push_back(open_records[i]);
            end
            frame_open = 1'b0;
          end
          KIND_RAW_HEADER: begin
            if (block_open)
              fail($sformatf("raw header %h inside a raw block", word));
            block_open = !last;
            block_number.push_back(word[27:20]);
            block_ring.push_back(word[19:17]);
            block_cut.push_back(word[16]);
            block_time.push_back(word[15:0]);
            block_first.push_back(block_words.size());
            if (last)
              blocks_closed++;
          end
          default: fail($sformatf("control word of unknown kind %h", word));
        endcase
      end
      WORD_HIT_HIGH: begin
        if (!frame_open || block_open || high_pending)
          fail($sformatf("record high word %h out of place", word));
        if (last)
          fail("ro_last on a record word");
        high_pending = 1'b1;
        high_word = word;
      end
      WORD_HIT_LOW: begin
        if (!high_pending || block_open)
          fail($sformatf("record low word %h without its high word", word));
        if (last)
          fail("ro_last on a record word");
        high_pending = 1'b0;
        open_records.push_back({high_word, word});
      end
      default: begin
        if (!block_open)
          fail($sformatf("raw word %h outside a raw block", word));
        else begin
          block_words.push_back(word[29:0]);
          if (last)
            blocks_closed++;
        end
        block_open = !last;
      end
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1) begin
      if (reset_seen && ro_valid !== 1'b0)
        fail("ro_valid high during the core reset");
      frame_open = 1'b0;
      block_open = 1'b0;
      high_pending = 1'b0;
      previous_valid <= 1'b0;
      previous_ready <= 1'b0;
    end else if (reset_seen) begin
      if (reset_pulsed) begin
        frame_open = 1'b0;
        block_open = 1'b0;
        high_pending = 1'b0;
      end
      if ($isunknown(ro_valid))
        fail("unknown ro_valid");
      if (previous_valid === 1'b1 && previous_ready !== 1'b1 && !reset_pulsed
          && (ro_valid !== 1'b1 || ro_data !== previous_data || ro_last !== previous_last))
        fail("link word not held while ro_ready was low");
      if (ro_valid === 1'b1 && link_quiet)
        fail($sformatf("word %h on the link while it must be idle", ro_data));
      if (ro_valid === 1'b1 && ro_ready === 1'b1) begin
        if ($isunknown({ro_data, ro_last}))
          fail("unknown link word");
        else
          take_word(ro_data, ro_last);
      end
      previous_valid <= ro_valid;
      previous_ready <= ro_ready;
      previous_data <= ro_data;
      previous_last <= ro_last;
    end
    reset_pulsed = 1'b0;
  end

  task automatic wait_frames(input int count, input int limit_cycles, input string what);
    int waited;
    waited = 0;
    while (frame_number.size() < count && waited < limit_cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (frame_number.size() < count)
      fail($sformatf("%s: %0d of %0d frames after %0d cycles", what, frame_number.size(), count, limit_cycles));
  endtask

  // power and setup
  task automatic wait_power_on();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read_word(PWR_STATUS, status);
      polls++;
    end while ((status & 32'h3F) != POWER_ON && polls < 100);
    if ((status & 32'h3F) != POWER_ON)
      fail($sformatf("power status %h never reached on", status));
    polls = 0;
    do begin
      reg_read_word(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 100);
    if (status[0] !== 1'b1)
      fail("STATUS never showed the groups up");
  endtask

  task automatic power_up_groups();
    reg_write_word(PWR_RAMP, 32'd16);
    reg_write_word(PWR_CTRL, 32'd1);
    wait_power_on();
    if (pwr_sw_en !== 1'b1)
      fail("pwr_sw_en low with the groups on");
  endtask

  // March C- leaves 0 in every template word, which is what the spikes need
  localparam int BIST_LIMIT = 6200;

  task automatic clear_templates();
    logic [31:0] pass;
    int waited;
    @(negedge clk_core);
    test_mbist = 1'b1;
    waited = 0;
    while (test_mbist_done !== 1'b1 && waited < BIST_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (test_mbist_done !== 1'b1)
      fail("memory BIST did not finish");
    if (test_mbist_fail !== 1'b0)
      fail("memory BIST failed");
    reg_read_word(BIST_PASS, pass);
    if (pass !== ALL_PASS)
      fail($sformatf("BIST_PASS %h after BIST", pass));
    @(negedge clk_core);
    test_mbist = 1'b0;
    wait_core_cycles(8);
  endtask

  function automatic logic [31:0] feature_word(int post);
    return {12'd0, 4'd8, 2'd0, 6'(post), 4'd0, 4'd2};
  endfunction

  task automatic setup_channels(input int post);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reg_write_word(CH_BASELINE + 12'(4 * channel), {4'd0, 12'd25, 1'b0, 3'd4, PEDESTAL});
      reg_write_word(CH_PEAK + 12'(4 * channel), {8'd0, 8'd0, 4'd0, 12'd40});
      reg_write_word(CH_FEATURE + 12'(4 * channel), feature_word(post));
      reg_write_word(CH_HOLD + 12'(4 * channel), {1'b1, 5'd0, 10'd300, 10'd0, 6'd8});
    end
    reg_write_word(TPL_VALID, 32'(ALL_CHANNELS));
  endtask

  // A strip takes a subtracted peak's record when the peak's age equals
  // post + 12. Lowering post past that age leaves the records waiting, and
  // post = 55 then releases all three in consecutive cycles. The strip loads
  // post on its pulse clock, so with both clocks stopped the release lands in
  // one cycle in both strips and the group queue must drop a record. Writing
  // post while the strip is enabled breaks the strip's configuration rule,
  // which is done on purpose: under that rule no group queue ever fills, so
  // the drop and its count are reached no other way from the ports.
  localparam int SPIKE_LEAD = 4;
  localparam int WRITE_AFTER_SPIKES = 47;
  localparam int RECORDS_PER_GROUP = 6;
  localparam logic [8:0] WINDOW_PRE = 9'd200;
  localparam logic [9:0] WINDOW_POST = 10'd100;

  task automatic strand_records(input int channel);
    longint first;
    repeat (4) @(posedge clk_hk);
    first = core_cycle + SPIKE_LEAD;
    spikes(CHANNELS'(1) << channel, first, 3, 6);
    while (core_cycle < first + WRITE_AFTER_SPIKES)
      @(posedge clk_core);
    reg_write_word(CH_FEATURE + 12'(4 * channel), feature_word(0));
    spike_count = 0;
  endtask

  task automatic lose_in_group(input int group);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] written_before;
    logic [31:0] written_after;
    logic [CHANNELS-1:0] pair;
    logic [TIME_BITS-1:0] stamp;
    int frame;
    string label;
    label = $sformatf("group %0d", group);
    pair = CHANNELS'(3) << (STRIPS * group);

    reg_read_word(LOST_HITS, lost_before);
    reg_read_word(HITS_WRITTEN, written_before);
    strand_records(STRIPS * group);
    strand_records(STRIPS * group + 1);

    // stop both pulse clocks, restore post, restart them together
    reg_write_word(TPL_VALID, 32'(ALL_CHANNELS & ~pair));
    wait_core_cycles(160);
    reg_write_word(CH_FEATURE + 12'(4 * STRIPS * group), feature_word(55));
    reg_write_word(CH_FEATURE + 12'(4 * (STRIPS * group + 1)), feature_word(55));
    reg_write_word(TPL_VALID, 32'(ALL_CHANNELS));
    stamp = now_time();
    wait_core_cycles(40);

    reg_read_word(LOST_HITS, lost_after);
    reg_read_word(HITS_WRITTEN, written_after);
    if (lost_after - lost_before != 32'd1)
      fail($sformatf("%s: LOST_HITS rose by %0d, expected 1", label, lost_after - lost_before));
    if (written_after - written_before != 32'(RECORDS_PER_GROUP - 1))
      fail($sformatf("%s: HITS_WRITTEN rose by %0d, expected %0d", label, written_after - written_before,
                     RECORDS_PER_GROUP - 1));

    // a window over the released records and the drop
    frame = frame_number.size();
    trigger_at(stamp);
    wait_frames(frame + 1, int'(WINDOW_POST) + 400, label);
    if (frame_number.size() > frame) begin
      if (frame_incomplete[frame] !== 1'b1)
        fail($sformatf("%s: frame %0d not flagged incomplete after a group drop", label, frame_number[frame]));
      if (frame_count[frame] != 9'(RECORDS_PER_GROUP - 1))
        fail($sformatf("%s: frame holds %0d records, expected %0d", label, frame_count[frame],
                       RECORDS_PER_GROUP - 1));
      for (int i = frame_first[frame]; i < frame_first[frame] + frame_count[frame]; i++)
        if (frame_records[i][61:58] / STRIPS != 4'(group))
          fail($sformatf("%s: record of channel %0d in the frame", label, frame_records[i][61:58]));
    end
    $display("%s: LOST_HITS +%0d, HITS_WRITTEN +%0d, frame incomplete %0b with %0d records", label,
             lost_after - lost_before, written_after - written_before,
             frame_number.size() > frame ? frame_incomplete[frame] : 1'bx,
             frame_number.size() > frame ? frame_count[frame] : 0);
  endtask

  task automatic test_hit_lost();
    power_on_reset();
    power_up_groups();
    clear_templates();
    setup_channels(55);
    reg_write_word(TRIG_WINDOW, {6'd0, WINDOW_POST, 7'd0, WINDOW_PRE});
    reg_write_word(REG_CTRL, 32'd1);
    wait_core_cycles(200);
    for (int group = 0; group < GROUPS; group++)
      lose_in_group(group);
  endtask

  // one word on the stalled link and the next in the skid register
  localparam int RESET_EDGES = 20;
  localparam int QUIET_CYCLES = 300;

  task automatic stall_link(input int triggers, input logic [7:0] first_number);
    int waited;
    reg_write_word(TRIG_WINDOW, 32'd0);
    reg_write_word(REG_CTRL, 32'd1);
    ready_mode = READY_LOW;
    for (int i = 0; i < triggers; i++)
      trigger_at(now_time());
    waited = 0;
    while (ro_valid !== 1'b1 && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (ro_valid !== 1'b1)
      fail("no frame offered on the stalled link");
    wait_core_cycles(100);
    if (ro_data[31:28] !== {WORD_CONTROL, KIND_HEADER} || ro_data[27:20] !== first_number)
      fail($sformatf("stalled link offers %h, expected the header of trigger %0d", ro_data, first_number));
  endtask

  task automatic quiet_link(input int cycles);
    link_quiet = 1'b1;
    ready_mode = READY_HIGH;
    wait_core_cycles(cycles);
    link_quiet = 1'b0;
  endtask

  task automatic release_core_reset();
    repeat (RESET_EDGES) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    wait (core_in_reset == 1'b0);
  endtask

  // normal operation again, numbered from 0
  task automatic check_link_restart();
    clear_frames();
    ready_mode = READY_RANDOM;
    reg_write_word(TRIG_WINDOW, {6'd0, 10'd4, 7'd0, 9'd4});
    reg_write_word(REG_CTRL, 32'd1);
    for (int i = 0; i < 3; i++) begin
      trigger_at(now_time());
      wait_core_cycles(20);
    end
    wait_frames(3, 600, "after the core reset");
    foreach (frame_number[i]) begin
      if (frame_number[i] != 8'(i))
        fail($sformatf("frame %0d after the core reset numbered %0d", i, frame_number[i]));
      if (frame_count[i] != 0 || frame_incomplete[i] !== 1'b0)
        fail($sformatf("frame %0d after the core reset: %0d records, incomplete %0b", i, frame_count[i],
                       frame_incomplete[i]));
    end
    ready_mode = READY_HIGH;
  endtask

  task automatic stall_and_reset(input int triggers, input logic [7:0] first_number);
    stall_link(triggers, first_number);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    release_core_reset();
    quiet_link(QUIET_CYCLES);
    check_link_restart();
  endtask

  // A reset held over an edge clears the skid register through its next
  // state as well, since ro_valid is low in reset. Test mode passes the reset
  // straight to the flops, so a pulse that contains no edge leaves only the
  // asynchronous clear to empty it.
  localparam real PULSE_NS = 1.0;

  task automatic stall_and_pulse_reset(input logic [7:0] first_number);
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_core_cycles(8);
    if (pwr_sw_en !== 1'b1)
      fail("pwr_sw_en low in test mode");
    stall_link(1, first_number);

    @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b0;
    #(PULSE_NS);
    rst_core_n = 1'b1;
    quiet_link(QUIET_CYCLES);

    // leave test mode under a core reset
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b0;
    release_core_reset();
    quiet_link(QUIET_CYCLES);
    check_link_restart();
  endtask

  task automatic test_skid_reset();
    power_on_reset();
    stall_and_reset(1, 8'd0);
    stall_and_reset(4, 8'd3);
    stall_and_pulse_reset(8'd3);
  endtask

  // Eight strips spiking in turn give one write a cycle, so the look-ahead
  // falls behind and overwritten entries take an epoch bound. For the last
  // lost hit at t that bound is at most the boundary after t + HIT_LATENCY,
  // less one, and every window after it must come whole and unflagged.
  localparam int BURST_SPACING = CHANNELS;
  localparam int BURST_SPIKES = 64;
  localparam int BURST_HITS = BURST_SPIKES * CHANNELS;
  localparam int BUFFER_ENTRIES = 255;
  localparam int BOUND_MARGIN = 16;
  localparam int CHECK_WINDOW = 16;
  localparam int BOUNDARY_LEAD = 16;

  function automatic int boundary_after(int stamp);
    return (stamp / 256 + 1) * 256;
  endfunction

  task automatic overwrite_burst(input int phase);
    logic [31:0] lost_before;
    logic [31:0] lost_after;
    logic [31:0] written_before;
    logic [31:0] written_after;
    longint first;
    int first_stamp;
    int last_lost;
    int bound;
    int frame;
    int checked;
    int whole;
    int expected;
    int found;
    logic [TIME_BITS-1:0] start;
    string label;

    reg_read_word(LOST_HITS, lost_before);
    reg_read_word(HITS_WRITTEN, written_before);

    // the last lost hit at a set distance before a boundary
    first = core_cycle + 40;
    last_lost = int'(first - ts_zero_cycle) + BURST_HITS - BUFFER_ENTRIES - 1;
    first += (512 - BOUNDARY_LEAD - phase - (last_lost + HIT_LATENCY) % 256) % 256;
    first_stamp = int'(first - ts_zero_cycle);
    last_lost = first_stamp + BURST_HITS - BUFFER_ENTRIES - 1;
    bound = boundary_after(last_lost + HIT_LATENCY) - 1;
    spikes(ALL_CHANNELS, first, BURST_SPIKES, BURST_SPACING, 1);
    while (core_cycle < first + BURST_HITS + 200)
      @(posedge clk_core);
    spike_count = 0;

    reg_read_word(LOST_HITS, lost_after);
    reg_read_word(HITS_WRITTEN, written_after);
    if (lost_after != lost_before)
      fail($sformatf("burst %0d: LOST_HITS rose by %0d", phase, lost_after - lost_before));
    if (written_after - written_before != 32'(BURST_HITS))
      fail($sformatf("burst %0d: HITS_WRITTEN rose by %0d, expected %0d", phase, written_after - written_before,
                     BURST_HITS));

    // windows of kept hits after the bound
    frame = frame_number.size();
    checked = 0;
    for (int window = bound + BOUND_MARGIN + 1; window + CHECK_WINDOW <= first_stamp + BURST_HITS;
         window += CHECK_WINDOW) begin
      trigger_at(TIME_BITS'(window));
      checked++;
      wait_core_cycles(60);
    end
    wait_frames(frame + checked, 300 * checked + 300, $sformatf("burst %0d", phase));

    whole = 0;
    for (int i = frame; i < frame_number.size(); i++) begin
      start = frame_stamp[i];
      label = $sformatf("burst %0d, window from %0d (bound %0d)", phase, start, TIME_BITS'(bound));
      if (frame_incomplete[i] !== 1'b0)
        fail($sformatf("%s: frame flagged incomplete, but every hit lost before it lies at or before %0d",
                       label, TIME_BITS'(last_lost)));
      expected = CHECK_WINDOW;
      found = 0;
      for (int r = frame_first[i]; r < frame_first[i] + frame_count[i]; r++) begin
        logic [15:0] offset;
        offset = frame_records[r][57:42] - start;
        if (offset >= CHECK_WINDOW || frame_records[r][61:58] != 4'((offset + start - TIME_BITS'(first_stamp)) % CHANNELS))
          fail($sformatf("%s: record of channel %0d at %0d is no spike of the window", label,
                         frame_records[r][61:58], frame_records[r][57:42]));
        else
          found++;
      end
      if (found != expected)
        fail($sformatf("%s: %0d of %0d hits", label, found, expected));
      else if (frame_incomplete[i] === 1'b0)
        whole++;
    end
    $display("burst %0d: last lost hit %0d, bound %0d, %0d of %0d windows whole and unflagged", phase,
             TIME_BITS'(last_lost), TIME_BITS'(bound), whole, checked);
  endtask

  task automatic test_hit_buffer();
    power_on_reset();
    power_up_groups();
    clear_templates();
    setup_channels(2);
    reg_write_word(TRIG_WINDOW, {6'd0, 10'(CHECK_WINDOW), 7'd0, 9'd0});
    reg_write_word(REG_CTRL, 32'd1);
    wait_core_cycles(200);
    for (int phase = 0; phase < 3; phase++)
      overwrite_burst(phase * 16);
  endtask

  // Template writes across power-up. Edges count from the one that raises
  // pwr_sw_en, which is also the edge at which the master sees reg_ack for
  // the PWR_CTRL write, one after the edge that took it. With PWR_RAMP = 6
  // RAMP starts at edge 0, RELEASE at 6, UNCLAMP at 10 and ON at 14, and a
  // request raised after edge n is taken at edge n + 1.
  localparam int TPL_RAMP = 6;
  localparam int TPL_FIRST_EDGE = 3;
  localparam int TPL_LAST_EDGE = 9;
  localparam logic [31:0] TPL_WORD_ADDR = {22'd0, 2'd2, 1'b0, 1'b1, 6'd9};

  // An access behind a pending template write is taken within 2 edges, waits
  // at most the 4 edges of RELEASE and 3 more for the write at the group
  // (tpl_ack 13 core cycles after the request there, and the stages on both
  // sides of the clamp), and is acknowledged 4 edges after the wait, with one
  // edge for the phase of the crossings.
  localparam int TPL_ACK_EDGES = 14;

  logic switch_seen = 1'b0;
  longint switch_edge = -1;

  always @(posedge clk_hk) begin
    if (pwr_sw_en !== 1'b1)
      switch_seen <= 1'b0;
    else if (!switch_seen) begin
      switch_seen <= 1'b1;
      switch_edge <= hk_edge + 1;
    end
  end

  function automatic int edge_from(longint start);
    return ack_edge < 0 ? -1 : int'(ack_edge - start);
  endfunction

  task automatic template_write_at(input int request_edge);
    logic [31:0] value;
    longint start;
    int data_edge;
    int addr_edge;
    string label;
    label = $sformatf("TPL_DATA_HIGH raised at edge %0d", request_edge);

    power_on_reset();
    reg_write_word(PWR_RAMP, 32'(TPL_RAMP));
    reg_write_word(TPL_ADDR, TPL_WORD_ADDR);
    reg_write_word(TPL_DATA_LOW, 32'h0123_4567);
    reg_write_word(PWR_CTRL, 32'd1);
    start = ack_edge;
    if (switch_edge != start + 1)
      fail($sformatf("%s: pwr_sw_en first seen high %0d edges after reg_ack, expected 1", label,
                     switch_edge - start));

    while (hk_edge < start + request_edge)
      master_edge();
    reg_write_word(TPL_DATA_HIGH, 32'h89AB_CDEF, TPL_ACK_EDGES, {label, ", no template write pending"});
    data_edge = edge_from(start);

    reg_write_word(TPL_ADDR, TPL_WORD_ADDR, TPL_ACK_EDGES,
                   {label, ", TPL_ADDR waits only until the template write completes, and UNCLAMP completes",
                    " a template write that waited in RELEASE"});
    addr_edge = edge_from(start);

    reg_read_word(REG_STATUS, value, TPL_ACK_EDGES, {label, ", STATUS after the template write"});
    if (ack_edge >= 0 && value[1] !== 1'b0)
      fail($sformatf("%s: STATUS %h shows a template write pending after TPL_ADDR was acknowledged", label, value));
    reg_write_word(PWR_CTRL, 32'd0, TPL_ACK_EDGES, {label, ", PWR_CTRL write after the template write"});
    reg_read_word(PWR_CTRL, value, TPL_ACK_EDGES, {label, ", PWR_CTRL read after the template write"});
    if (ack_edge >= 0 && value !== 32'd0)
      fail($sformatf("%s: PWR_CTRL reads %h after a write of 0", label, value));
    $display("%s: acknowledged at edge %0d, TPL_ADDR behind it at edge %0d", label, data_edge, addr_edge);
  endtask

  task automatic test_tpl_release();
    for (int request_edge = TPL_FIRST_EDGE; request_edge <= TPL_LAST_EDGE; request_edge++)
      template_write_at(request_edge);
  endtask

  // BIST mode entered while the first frame after a reset is searched or its
  // raw blocks are read, with a core reset between repetitions
  task automatic core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    release_core_reset();
    wait_power_on();
  endtask

  task automatic trigger_in_cycle(input longint cycle, input logic [TIME_BITS-1:0] stamp);
    while (core_cycle < cycle - 1)
      @(negedge clk_core);
    trigger_at(stamp);
  endtask

  // test_mbist changes between edges, as in clear_templates, and is first
  // sampled high at the edge that ends the cycle. Changed at the edge itself,
  // it reached the macros' BIST multiplexers one edge late in Verilator.
  task automatic mbist_pulse(input longint first_cycle, input int cycles);
    do
      @(negedge clk_core);
    while (core_cycle < first_cycle);
    test_mbist = 1'b1;
    repeat (cycles) @(negedge clk_core);
    test_mbist = 1'b0;
  endtask

  function automatic longint cycle_of(logic [TIME_BITS-1:0] stamp);
    return core_cycle - longint'(TIME_BITS'(now_time() - stamp));
  endfunction

  // The trigger comes 400 cycles after its time, so its search is due at
  // once and its header leaves in a + 6. The spikes start 380 cycles before
  // the trigger, 8 hits every 13 cycles, so the window holds their first 30
  // cycles and the hit buffer is not yet full. The search is then still
  // reading when BIST mode arrives.
  localparam logic [8:0] SEARCH_PRE = 9'd200;
  localparam logic [9:0] SEARCH_POST = 10'd50;
  localparam int SEARCH_AGE = 400;
  localparam int SEARCH_LEAD = 380;
  localparam int SEARCH_SPACING = 13;
  localparam int SEARCH_SPIKES = 40;
  localparam int SEARCH_BIST_CYCLES = 40;
  localparam int SEARCH_FIRST_RISE = 9;
  localparam int SEARCH_LAST_RISE = 14;

  // a flagged frame holds a subset of the window's hits
  function automatic void check_search_frame(string label, logic [TIME_BITS-1:0] stamp);
    logic [TIME_BITS-1:0] start;
    logic [3:0] channel;
    logic [TIME_BITS-1:0] hit_time;
    int first;
    int sent;

    if (frame_number[0] != 8'd0 || frame_stamp[0] != stamp)
      fail($sformatf("%s: first frame is trigger %0d of T %h", label, frame_number[0], frame_stamp[0]));
    if (frame_incomplete[0] !== 1'b1)
      fail($sformatf("%s: frame not flagged incomplete, but BIST mode met its search", label));

    start = stamp - TIME_BITS'(SEARCH_PRE);
    first = frame_first[0];
    sent = frame_records_sent(0);
    for (int i = first; i < first + sent; i++) begin
      channel = frame_records[i][61:58];
      hit_time = frame_records[i][57:42];
      if (TIME_BITS'(hit_time - start) >= TIME_BITS'(SEARCH_PRE) + TIME_BITS'(SEARCH_POST))
        fail($sformatf("%s: record %0d (channel %0d, time %h) lies outside the window", label, i - first, channel,
                       hit_time));
      else if (!spike_at(cycle_of(hit_time), channel))
        fail($sformatf("%s: record %0d (channel %0d, time %h) is no spike of the ADC", label, i - first, channel,
                       hit_time));
      for (int j = first; j < i; j++)
        if (frame_records[j] == frame_records[i])
          fail($sformatf("%s: records %0d and %0d are one hit (channel %0d, time %h), but a flagged frame holds %s",
                         label, j - first, i - first, channel, hit_time, "a subset of its window's hits"));
    end
    $display("%s: %0d records, incomplete %0b", label, sent, frame_incomplete[0]);
  endfunction

  task automatic bist_during_search(input int rise);
    longint first;
    longint trigger_cycle;
    logic [TIME_BITS-1:0] stamp;
    string label;

    clear_frames();
    setup_channels(2);
    reg_write_word(TRIG_WINDOW, {6'd0, SEARCH_POST, 7'd0, SEARCH_PRE});
    reg_write_word(RAW_CONFIG, 32'd0);
    reg_write_word(REG_CTRL, 32'd1);
    first = core_cycle + 8;
    spikes(ALL_CHANNELS, first, SEARCH_SPIKES, SEARCH_SPACING, 1);

    trigger_cycle = first + SEARCH_LEAD;
    stamp = TIME_BITS'(trigger_cycle - ts_zero_cycle - SEARCH_AGE);
    label = $sformatf("BIST from a + %0d, frame of T %h", rise, stamp);
    trigger_in_cycle(trigger_cycle, stamp);
    mbist_pulse(trigger_cycle + rise, SEARCH_BIST_CYCLES);
    wait_frames(1, 2000, label);
    if (frame_number.size() > 0)
      check_search_frame(label, stamp);
    spike_count = 0;
  endtask

  task automatic test_bist_hits();
    power_on_reset();
    power_up_groups();
    clear_templates();
    for (int rise = SEARCH_FIRST_RISE; rise <= SEARCH_LAST_RISE; rise++) begin
      if (rise > SEARCH_FIRST_RISE)
        core_reset();
      bist_during_search(rise);
    end
  endtask

  // The trigger comes 40 cycles after its time, so its window is written and
  // ring buffer 0's request stands on group 0's ports in a + 5, reading word
  // i in a + 6 + i. Those of ring buffers 1 to 3 follow 22 cycles apart.
  localparam int RAW_AGE = 40;
  localparam int RAW_WORDS = 16;
  localparam logic [31:0] RAW_ALL = {12'd0, 4'hF, 3'd0, 5'(RAW_WORDS), 8'd0};
  localparam int RAW_LEAD = 20;
  localparam int RAW_BIST_CYCLES = 30;
  localparam int RAW_FIRST_RISE = 6;
  localparam int RAW_LAST_RISE = 22;

  // every word holds the samples of time S + i, so no word follows a failed one
  function automatic void check_raw_blocks(string label, logic [TIME_BITS-1:0] stamp, logic whole);
    logic [TIME_BITS-1:0] word_time;
    int ring;
    int sent;
    logic [11:0] even;
    logic [11:0] odd;
    logic [11:0] even_expected;
    logic [11:0] odd_expected;
    string summary;

    summary = "";
    foreach (block_ring[block]) begin
      ring = int'(block_ring[block]);
      sent = block_words_sent(block);
      if (block_number[block] != 8'd0 || ring != block || block_time[block] != stamp)
        fail($sformatf("%s: block %0d is trigger %0d, ring buffer %0d from %h", label, block, block_number[block],
                       ring, block_time[block]));
      if (sent > RAW_WORDS)
        fail($sformatf("%s: ring buffer %0d sent %0d words, W is %0d", label, ring, sent, RAW_WORDS));
      else if (sent < RAW_WORDS && !block_cut[block])
        fail($sformatf("%s: ring buffer %0d sent %0d of %0d words without marking the block cut", label, ring, sent,
                       RAW_WORDS));
      else if (whole && (sent < RAW_WORDS || block_cut[block]))
        fail($sformatf("%s: ring buffer %0d sent %0d of %0d words, cut %0b, though its request came in time", label,
                       ring, sent, RAW_WORDS, block_cut[block]));

      for (int i = 0; i < sent; i++) begin
        word_time = stamp + TIME_BITS'(i);
        even = block_words[block_first[block] + i][26:15];
        odd = block_words[block_first[block] + i][11:0];
        even_expected = counting_sample(cycle_of(word_time), 2 * ring);
        odd_expected = counting_sample(cycle_of(word_time), 2 * ring + 1);
        if (even !== even_expected || odd !== odd_expected)
          fail($sformatf("%s: ring buffer %0d word %0d (time %h) holds %0d and %0d where the ADC drove %0d and %0d, %s",
                         label, ring, i, word_time, even, odd, even_expected, odd_expected,
                         "but a word is sent only with the samples of its own time"));
      end
      summary = {summary, $sformatf(" %0d", sent)};
      if (block_cut[block])
        summary = {summary, " cut"};
    end
    $display("%s: words sent%s", label, summary);
  endfunction

  // a rise of 0 leaves BIST mode out, and every block must then come whole
  task automatic raw_read(input int rise);
    longint trigger_cycle;
    logic [TIME_BITS-1:0] stamp;
    int waited;
    string label;

    clear_frames();
    reg_write_word(TRIG_WINDOW, 32'd0);
    reg_write_word(RAW_CONFIG, RAW_ALL);
    reg_write_word(REG_CTRL, 32'd1);

    trigger_cycle = core_cycle + RAW_LEAD;
    stamp = TIME_BITS'(trigger_cycle - ts_zero_cycle - RAW_AGE);
    if (rise > 0)
      label = $sformatf("BIST from a + %0d, blocks from S %h", rise, stamp);
    else
      label = $sformatf("no BIST, blocks from S %h", stamp);
    trigger_in_cycle(trigger_cycle, stamp);
    if (rise > 0)
      mbist_pulse(trigger_cycle + rise, RAW_BIST_CYCLES);

    waited = 0;
    while ((blocks_closed < RING_BUFFERS || frame_number.size() < 1) && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (blocks_closed < RING_BUFFERS)
      fail($sformatf("%s: %0d of %0d raw blocks", label, blocks_closed, RING_BUFFERS));
    check_raw_blocks(label, stamp, rise == 0);
  endtask

  task automatic test_bist_raw();
    power_on_reset();
    power_up_groups();
    adc_mode = ADC_COUNTING;
    raw_read(0);
    for (int rise = RAW_FIRST_RISE; rise <= RAW_LAST_RISE; rise++) begin
      core_reset();
      raw_read(rise);
    end
  endtask

  // runs
  real watchdog_us = 400.0;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "hit_lost";
    $display("test %s period %0.3f ns", test_name, period_ns);
    case (test_name)
      "hit_lost": test_hit_lost();
      "skid_reset": test_skid_reset();
      "hit_buffer": test_hit_buffer();
      "tpl_release": test_tpl_release();
      "bist_hits": test_bist_hits();
      "bist_raw": test_bist_raw();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog expired in run %s", test_name);
    $fatal(1);
  end

endmodule
