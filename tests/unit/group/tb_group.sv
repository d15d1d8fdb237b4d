`timescale 1ns / 1ps

module tb_group;
  import noatak_pkg::*;

  // raw latency of the stand-in strip, sample input to raw outputs
  localparam int STRIP_RAW_DELAY = 1;

  // strobe of the stand-in strip, cycles after the sample is on adc_data
  localparam int STRIP_HIT_DELAY = 2;

  // request cycle to first raw word, and the merge bound in strip strobe cycles
  localparam int RAW_LATENCY = 4;
  localparam int MERGE_MIN = 2;
  localparam int MERGE_MAX = 9;

  localparam logic [11:0] PEAK_THRESHOLD = 12'h400;

  localparam int LAST_STRIP = STRIPS - 1;
  localparam int LAST_RING = RINGS - 1;

  // strips 0 and STRIPS / 2 together stay within the merge rate
  localparam logic [STRIPS-1:0] TWO_STRIPS = STRIPS'(1) | STRIPS'(1) << (STRIPS / 2);

  // hits on every strip every OVERLOAD_PERIOD cycles exceed the merge rate
  localparam int OVERLOAD_PERIOD = STRIPS > 2 ? 2 : 1;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic [SAMPLE_BITS*STRIPS-1:0] adc_data = '0;
  logic [TIME_BITS-1:0] ts_time = '0;
  logic [STRIP_CFG_BITS*STRIPS-1:0] cfg_strip;
  logic tpl_req = 1'b0;
  logic [1:0] tpl_strip = '0;
  logic [5:0] tpl_addr = '0;
  logic [63:0] tpl_data = '0;
  logic tpl_ack;
  logic raw_req_valid = 1'b0;
  logic raw_req_ring = 1'b0;
  logic [TIME_BITS-1:0] raw_req_time = '0;
  logic [4:0] raw_req_len = '0;
  logic raw_req_ready;
  logic raw_word_valid;
  logic [29:0] raw_word_data;
  logic raw_word_ok;
  logic raw_word_last;
  logic hit_valid;
  logic [GROUP_HIT_BITS-1:0] hit_data;
  logic hit_lost;
  logic bist_en = 1'b0;
  logic bist_geom = 1'b0;
  logic bist_port = 1'b0;
  logic [1:0] bist_op = BIST_IDLE;
  logic [7:0] bist_addr = '0;
  logic bist_data = 1'b0;
  logic bist_clear = 1'b0;
  logic [GROUP_MEMS-1:0] bist_pass;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [SCAN_GROUP-1:0] test_scan_in = '0;
  logic [SCAN_GROUP-1:0] test_scan_out;

  fex_group dut (.*);

  always #3.125 clk_core = ~clk_core;

  // configuration
  strip_cfg_t [STRIPS-1:0] cfg;

  initial begin
    for (int s = 0; s < STRIPS; s++) begin
      cfg[s] = '0;
      cfg[s].enable = 1'b1;
      cfg[s].template_valid = 1'b1;
      cfg[s].peak_threshold = PEAK_THRESHOLD;
    end
  end

  assign cfg_strip = cfg;

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(bit condition, string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // stimulus and observation, one call a cycle
  typedef struct {
    int cycle;
    logic [29:0] data;
    logic ok;
    logic last;
  } raw_seen_t;

  typedef struct {
    int cycle;
    logic [GROUP_HIT_BITS-1:0] data;
  } hit_seen_t;

  typedef struct {
    int strobe;
    logic [TIME_BITS-1:0] time_stamp;
    logic [11:0] sample;
  } hit_sent_t;

  int cycle = 0;
  logic [11:0] history [STRIPS][65536];
  logic [STRIPS-1:0] hit_next = '0;
  bit raw_pending = 0;
  int raw_taken_cycle = -1;
  int raw_taken_ts = -1;
  raw_seen_t raw_seen[$];
  hit_seen_t hit_seen[$];
  hit_sent_t hit_sent[STRIPS][$];
  int lost_seen = 0;
  int ack_seen = 0;
  bit ready_dropped = 0;
  int collisions = 0;
  int reads = 0;
  bit read_before = 0;
  logic [7:0] read_addr_before = '0;
  int bist_rise_cycle = -1;
  int bist_fall_cycle = -1;

  function automatic logic [11:0] pattern(int s, int t);
    return 12'((t * 5 + s * 397) & 'h7ff);
  endfunction

  task automatic step();
    @(negedge clk_core);
    cycle++;

    if (raw_word_valid) raw_seen.push_back('{cycle, raw_word_data, raw_word_ok, raw_word_last});
    if (hit_valid) hit_seen.push_back('{cycle, hit_data});
    if (hit_lost) lost_seen++;
    if (tpl_ack) ack_seen++;
    if (!raw_req_ready) ready_dropped = 1;

    // a read address must not be written at its own clock edge nor at the next
    if (dut.ring_read_enable != '0) reads++;
    if (dut.ring_read_enable != '0 && dut.ring_read_addr == dut.raw_time[0][7:0]) collisions++;
    if (read_before && read_addr_before == dut.raw_time[0][7:0]) collisions++;
    read_before = dut.ring_read_enable != '0;
    read_addr_before = dut.ring_read_addr;

    if (cycle == bist_rise_cycle) bist_en = 1'b1;
    if (cycle == bist_fall_cycle) bist_en = 1'b0;

    ts_time = ts_time + 1'b1;
    for (int s = 0; s < STRIPS; s++) begin
      logic [11:0] value;
      value = pattern(s, int'(ts_time));
      if (hit_next[s]) begin
        value[11] = 1'b1;
        hit_sent[s].push_back('{cycle + STRIP_HIT_DELAY, ts_time, value});
      end
      adc_data[SAMPLE_BITS*s +: SAMPLE_BITS] = value;
      history[s][ts_time] = value;
    end
    hit_next = '0;

    raw_req_valid = raw_pending;
    if (raw_pending && raw_req_ready) begin
      raw_taken_cycle = cycle;
      raw_taken_ts = int'(ts_time);
      raw_pending = 0;
    end
  endtask

  task automatic run(int cycles);
    repeat (cycles) step();
  endtask

  function automatic logic [29:0] raw_expected(int ring, int t);
    logic [29:0] word;
    for (int k = 0; k < 2; k++) begin
      int s;
      logic [11:0] value;
      s = 2 * ring + 1 - k;
      value = history[s][t & 'hffff];
      word[15*k +: 15] = {1'b1, value > PEAK_THRESHOLD, value == 12'hfff, value};
    end
    return word;
  endfunction

  // raw request for samples from start on, taken in the next cycle if the port is ready
  task automatic raw_read(int ring, int start, int length, output raw_seen_t words[$], output int first_latency);
    int deadline;
    raw_seen.delete();
    raw_req_ring = 1'(ring);
    raw_req_time = 16'(start);
    raw_req_len = 5'(length);
    raw_pending = 1;
    raw_taken_cycle = -1;
    deadline = cycle + 40;
    while (raw_pending && cycle < deadline) step();
    while (cycle < deadline) begin
      step();
      if (raw_seen.size() != 0 && raw_seen[$].last) break;
    end
    run(3);
    words = raw_seen;
    first_latency = words.size() != 0 ? words[0].cycle - raw_taken_cycle : -1;
  endtask

  function automatic bit raw_block_good(int ring, int start, int length, raw_seen_t words[$], bit want_ok);
    int count;
    count = length > 16 ? 16 : length;
    if (words.size() != count) return 0;
    for (int i = 0; i < count; i++) begin
      if (words[i].cycle != words[0].cycle + i) return 0;
      if (words[i].last != (i == count - 1)) return 0;
      if (words[i].ok != want_ok) return 0;
      if (want_ok && words[i].data != raw_expected(ring, start + i)) return 0;
      if (!want_ok && words[i].data != '0) return 0;
    end
    return 1;
  endfunction

  function automatic bit raw_block_shape(raw_seen_t words[$], int count);
    if (words.size() != count) return 0;
    foreach (words[i]) begin
      if (words[i].cycle != words[0].cycle + i || words[i].last != (i == count - 1)) return 0;
    end
    return 1;
  endfunction

  // age: port time of the request cycle less the time of the first sample
  task automatic raw_case(string name, int ring, int age, int length, bit want_ok);
    raw_seen_t words[$];
    int latency;
    int start;
    start = int'(ts_time) + 1 - age;
    raw_read(ring, start, length, words, latency);
    check(raw_taken_ts - start == age && raw_block_good(ring, start, length, words, want_ok), name);
    if (words.size() != 0) begin
      check(latency == RAW_LATENCY, {name, ", latency"});
    end
  endtask

  task automatic raw_case_at(string name, int ring, int start, int length, bit want_ok);
    raw_case(name, ring, int'(ts_time) + 1 - start, length, want_ok);
  endtask

  task automatic group_reset();
    bit quiet;
    rst_n = 1'b0;
    quiet = 1;
    repeat (3) begin
      step();
      quiet &= !raw_req_ready && !raw_word_valid && !hit_valid && !hit_lost && !tpl_ack;
    end
    rst_n = 1'b1;
    check(quiet, "reset: no port takes or gives a transfer");
    step();
    check(raw_req_ready, "reset: raw port ready in the first cycle after");
  endtask

  // newest sample in the ring is STRIP_RAW_DELAY + 1 cycles behind the port
  localparam int NEWEST = STRIP_RAW_DELAY + 1;

  task automatic test_raw();
    int first;

    run(400);

    raw_case("raw ok ring 0", 0, NEWEST + 40, 16, 1);
    raw_case("raw ok last ring", LAST_RING, NEWEST + 100, 7, 1);
    raw_case("raw newest sample", 0, NEWEST, 4, 1);
    raw_case("raw oldest kept sample", LAST_RING, NEWEST + 253, 16, 1);
    raw_case("raw too old by one", 0, NEWEST + 254, 16, 0);
    raw_case("raw too old", LAST_RING, NEWEST + 600, 5, 0);
    raw_case("raw future by one", 0, NEWEST - 1, 3, 0);
    raw_case("raw length above 16", LAST_RING, NEWEST + 20, 20, 1);

    // trigger at 1000 read at 1300, one buffer wrap too new
    while (int'(ts_time) != 1299 - 300) step();
    run(300);
    raw_case("raw wrap too new", 0, 300, 8, 0);

    // empty request is taken and the port stays ready
    ready_dropped = 0;
    raw_seen.delete();
    raw_req_len = '0;
    raw_pending = 1;
    run(12);
    check(raw_taken_cycle > 0 && raw_seen.size() == 0 && !ready_dropped, "raw length 0");

    // group reset: old contents stay in the macro but were not written since
    run(50);
    group_reset();
    while (dut.raw_time[0] == '0) step();
    first = int'(dut.raw_time[0]);
    run(4);
    raw_case_at("raw before writing began", 0, first - 30, 8, 0);
    raw_case_at("raw first word after reset", LAST_RING, first, 1, 0);
    raw_case_at("raw second word after reset", LAST_RING, first + 1, 1, 1);

    // a window that starts before writing began fails whole
    group_reset();
    while (dut.raw_time[0] == '0) step();
    first = int'(dut.raw_time[0]);
    run(20);
    raw_case_at("raw window across start of writing", 0, first - 4, 12, 0);
    run(300);
    raw_case("raw after refill", 0, NEWEST + 30, 16, 1);
  endtask

  // hits
  task automatic hit_drain();
    run(40);
  endtask

  function automatic bit hits_match(int sent_total, output int min_delay, output int max_delay);
    hit_sent_t sent[STRIPS][$];
    int kept;
    for (int s = 0; s < STRIPS; s++) sent[s] = hit_sent[s];
    min_delay = 1000;
    max_delay = -1;
    kept = 0;
    foreach (hit_seen[i]) begin
      group_hit_t h;
      int s;
      bit found;
      h = hit_seen[i].data;
      s = int'(h.strip);
      found = 0;
      // drops leave gaps, order within a strip is kept
      while (sent[s].size() != 0 && !found) begin
        hit_sent_t e;
        e = sent[s].pop_front();
        if (e.time_stamp == h.hit.time_coarse && e.sample == h.hit.amplitude) begin
          int delay;
          found = 1;
          delay = hit_seen[i].cycle - e.strobe;
          if (delay < min_delay) min_delay = delay;
          if (delay > max_delay) max_delay = delay;
        end
      end
      if (!found) return 0;
      kept++;
    end
    return kept + lost_seen == sent_total;
  endfunction

  function automatic int kept_count(int strip);
    int kept;
    kept = 0;
    foreach (hit_seen[i]) begin
      group_hit_t h;
      h = hit_seen[i].data;
      if (int'(h.strip) == strip) kept++;
    end
    return kept;
  endfunction

  task automatic hit_reset_log();
    hit_seen.delete();
    for (int s = 0; s < STRIPS; s++) hit_sent[s].delete();
    lost_seen = 0;
  endtask

  task automatic test_hits();
    int min_delay;
    int max_delay;
    int total;
    bit rotation;

    // after the second last strip is served, a hit on every strip leaves
    // from the last strip on, in strip order
    hit_next = STRIPS'(1) << (STRIPS - 2);
    step();
    hit_drain();
    hit_reset_log();
    hit_next = '1;
    step();
    hit_drain();
    rotation = hit_seen.size() == STRIPS;
    if (rotation) begin
      group_hit_t first_out;
      first_out = hit_seen[0].data;
      rotation = first_out.strip == 2'(LAST_STRIP);
    end
    for (int i = 1; i < hit_seen.size(); i++) begin
      group_hit_t a;
      group_hit_t b;
      a = hit_seen[i - 1].data;
      b = hit_seen[i].data;
      rotation &= int'(b.strip) == (int'(a.strip) + 1) % STRIPS;
      rotation &= hit_seen[i].cycle == hit_seen[i - 1].cycle + 1;
    end
    check(rotation, "merge round robin");
    check(hits_match(STRIPS, min_delay, max_delay) && lost_seen == 0, "merge every strip kept");
    check(min_delay == MERGE_MIN, "merge minimum delay");

    // two strips at the full strip rate lose nothing
    hit_reset_log();
    for (int i = 0; i < 200; i++) begin
      if (i % 2 == 0) hit_next = TWO_STRIPS;
      step();
    end
    hit_drain();
    check(hits_match(200, min_delay, max_delay) && lost_seen == 0, "merge two strips at full rate");

    // every strip once in STRIPS cycles loses nothing
    hit_reset_log();
    for (int i = 0; i < 200; i++) begin
      if (i % STRIPS == 0) hit_next = '1;
      step();
    end
    hit_drain();
    check(hits_match(200, min_delay, max_delay) && lost_seen == 0, "merge every strip once in STRIPS cycles");
    check(max_delay <= MERGE_MAX, "merge delay bound, every strip");

    // a record pair in adjacent cycles on every strip is held
    hit_reset_log();
    for (int i = 0; i < 120; i++) begin
      if (i % 12 < 2) hit_next = '1;
      step();
    end
    hit_drain();
    check(hits_match(20 * STRIPS, min_delay, max_delay) && lost_seen == 0, "merge adjacent pairs on all strips");

    // strip 0 every four cycles loses nothing while the others overload
    hit_reset_log();
    total = 0;
    for (int i = 0; i < 200; i++) begin
      hit_next = '0;
      if (i % 4 == 0) hit_next[0] = 1'b1;
      if (i % OVERLOAD_PERIOD == 0) hit_next[STRIPS-1:1] = '1;
      total += $countones(hit_next);
      step();
    end
    hit_drain();
    check(hits_match(total, min_delay, max_delay) && lost_seen > 0 && kept_count(0) == 50,
          "merge strip four cycles apart kept under overload");

    // every strip at the overload rate
    hit_reset_log();
    total = 0;
    for (int i = 0; i < 100; i++) begin
      if (i % OVERLOAD_PERIOD == 0) begin
        hit_next = '1;
        total += STRIPS;
      end
      step();
    end
    hit_drain();
    check(hits_match(total, min_delay, max_delay), "merge overload kept plus lost equals sent");
    check(lost_seen > 0, "merge overload drops with hit_lost");
    check(max_delay <= MERGE_MAX, "merge delay bound under overload");
    $display("merge overload: %0d sent, %0d lost, delay %0d to %0d", total, lost_seen, min_delay, max_delay);
  endtask

  // template writes
  task automatic template_write(int strip, int addr, logic [63:0] data, output bit good);
    int acks;
    int waited;
    ack_seen = 0;
    tpl_strip = 2'(strip);
    tpl_addr = 6'(addr);
    tpl_data = data;
    tpl_req = 1'b1;
    waited = 0;
    while (ack_seen == 0 && waited < 20) begin
      step();
      waited++;
    end
    tpl_req = 1'b0;
    run(8);
    acks = ack_seen;
    good = acks == 1;
  endtask

  task automatic test_templates();
    bit good;
    template_write(1, 5, 64'h0123_4567_89ab_cdef, good);
    check(good && dut.strip[1].u_strip.u_template.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] == 64'h0123_4567_89ab_cdef,
          "template write strip 1");
    template_write(0, 63, 64'hfedc_ba98_7654_3210, good);
    check(good && dut.strip[0].u_strip.u_template.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[63] == 64'hfedc_ba98_7654_3210,
          "template write strip 0");
    check(dut.strip[0].u_strip.u_template.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[5] !== 64'h0123_4567_89ab_cdef,
          "template write reaches one strip");
  endtask

  // bist, one operation a cycle
  task automatic bist_do(logic [1:0] op, int addr, logic data);
    bist_op = op;
    bist_addr = 8'(addr);
    bist_data = data;
    step();
  endtask

  task automatic bist_pass_over(int geom, int port, int words, logic background);
    bist_geom = 1'(geom);
    bist_port = 1'(port);
    for (int a = 0; a < words; a++) bist_do(BIST_WRITE, a, background);
    for (int a = 0; a < words; a++) bist_do(BIST_READ, a, background);
    bist_do(BIST_IDLE, 0, 1'b0);
  endtask

  task automatic bist_run(int corrupt_ring_addr);
    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    for (int b = 0; b < 2; b++) begin
      bist_pass_over(0, 0, 64, 1'(b));
    end
    for (int p = 0; p < 2; p++) begin
      for (int b = 0; b < 2; b++) begin
        bist_geom = 1'b1;
        bist_port = 1'(p);
        for (int a = 0; a < 256; a++) bist_do(BIST_WRITE, a, 1'(b));
        if (corrupt_ring_addr >= 0) begin
          dut.ring[LAST_RING].u_ring.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[corrupt_ring_addr][9] = ~1'(b);
        end
        for (int a = 0; a < 256; a++) bist_do(BIST_READ, a, 1'(b));
        bist_do(BIST_IDLE, 0, 1'b0);
      end
    end
    run(8);
  endtask

  task automatic test_bist();
    int first;

    bist_en = 1'b1;
    step();
    bist_run(-1);
    check(bist_pass == '1, "bist all memories pass");

    // stuck bit on the last template's output
    force dut.strip[LAST_STRIP].u_strip.u_template.u_macro.A_DOUT[17] = 1'b1;
    bist_run(-1);
    release dut.strip[LAST_STRIP].u_strip.u_template.u_macro.A_DOUT[17];
    check(bist_pass == GROUP_MEMS'(~(1 << LAST_STRIP)), "bist last template stuck bit fails");

    // flipped cell in the last ring buffer
    bist_run(77);
    check(bist_pass == GROUP_MEMS'(~(1 << (STRIPS + LAST_RING))), "bist last ring corrupted word fails");

    bist_clear = 1'b1;
    step();
    bist_clear = 1'b0;
    step();
    check(bist_pass == '1, "bist clear sets every flag");
    bist_en = 1'b0;

    // ring contents after bist are not taken as written
    run(2);
    first = int'(ts_time) - NEWEST + 1;
    run(20);
    raw_case_at("raw before bist end", 0, first - 10, 4, 0);
    run(300);
    raw_case("raw after bist refill", LAST_RING, NEWEST + 50, 16, 1);
  endtask

  // bist_en against a raw request taken in cycle n
  localparam int RAW_BIST_AGE = NEWEST + 40;

  function automatic bit bist_mode_in(int at);
    return at > bist_rise_cycle && at <= bist_fall_cycle;
  endfunction

  // BIST mode follows the pin by a cycle and word i is read in n + 1 + i,
  // so bist_en in n + offset fails every word from index offset on
  task automatic raw_bist_case(int offset, bit pulse);
    raw_seen_t words[$];
    int latency;
    int request;
    int start;
    int cut;
    int expected_cut;
    int wrong_data;
    int ok_after_cut;
    int ok_in_bist;
    string pattern_seen;
    string length_name;
    bit good;

    // the request waits four cycles, which leaves room for a rise before it
    run(300);
    request = cycle + 5;
    start = int'(ts_time) + 5 - RAW_BIST_AGE;
    bist_rise_cycle = request + offset;
    bist_fall_cycle = pulse ? bist_rise_cycle + 1 : request + 24;
    run(4);
    raw_read(0, start, 16, words, latency);
    while (cycle <= bist_fall_cycle) step();

    cut = -1;
    wrong_data = 0;
    ok_after_cut = 0;
    ok_in_bist = 0;
    pattern_seen = "";
    foreach (words[i]) begin
      pattern_seen = {pattern_seen, words[i].ok ? "1" : "0"};
      if (words[i].ok) begin
        if (words[i].data != raw_expected(0, start + i)) wrong_data++;
        if (cut >= 0) ok_after_cut++;
        if (bist_mode_in(request + 1 + i)) ok_in_bist++;
      end else begin
        if (words[i].data != '0) wrong_data++;
        if (cut < 0) cut = i;
      end
    end
    if (cut < 0) cut = words.size();
    expected_cut = offset < 0 ? 0 : offset > 16 ? 16 : offset;

    good = raw_taken_cycle == request && latency == RAW_LATENCY && raw_block_shape(words, 16);
    good &= wrong_data == 0 && ok_after_cut == 0 && ok_in_bist == 0 && cut == expected_cut;
    if (pulse) length_name = "one cycle";
    else length_name = "held";
    check(good, $sformatf("raw bist_en in n%s%0d, %s", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                          length_name));
    if (!good) begin
      $display("  taken %0d cycles from n, latency %0d, ok %s, first failure at word %0d for %0d, %0d wrong words,",
               raw_taken_cycle - request, latency, pattern_seen, cut, expected_cut, wrong_data,
               " %0d ok after it, %0d ok in BIST mode", ok_after_cut, ok_in_bist);
    end

    bist_rise_cycle = -1;
    bist_fall_cycle = -1;
  endtask

  task automatic test_raw_bist();
    for (int offset = -3; offset <= 18; offset++) begin
      raw_bist_case(offset, 0);
      raw_bist_case(offset, 1);
    end
  endtask

  initial begin
    run(3);
    rst_n = 1'b1;
    check(test_scan_out == '0, "scan outputs low");
    test_raw();
    test_hits();
    test_templates();
    test_bist();
    test_raw_bist();
    check(reads > 0 && collisions == 0, "ring read never meets a write");
    $display("unit-group: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "unit-group failed");
    $finish;
  end

endmodule
