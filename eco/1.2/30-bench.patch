Release 1.2: the testbench expects REVISION 0x0102 and gains the counter clear sweep, run
alone as counter_clear and after the registers run (Top-level testbench, section Counter clear).

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -155,7 +155,68 @@
        templates rewritten while the strips read them; ``ID`` and
        ``REVISION`` after reset, with the groups up, in a run, during and
        after BIST, in standby and across each reset, and ``REVISION``
-       unchanged by a write
+       unchanged by a write, then the counter_clear sweep
+   * - ``+test=counter_clear``
+     - none
+     - the counter clear sweep alone, for the netlist runs: a trigger accepted, a trigger dropped with run low, four hits written
+       and four hits lost in one cycle while the groups stop, each swept
+       across the landing of a write of ``CTRL`` with bit 1 set (see Counter
+       clear); the counters read after each clear, and ``TRIGGERS`` also
+       against the frames of its triggers
+
+Counter clear
+-------------
+
+The bench cannot see in which ``clk_core`` cycle a register write lands, so
+the counter_clear run measures it with reads. A read returns the counters as
+they stood before the cycle in which it lands, and the clock periods keep one
+phase for a whole run, so a read and a write raised at the same point of a
+``clk_hk`` cycle land in the same ``clk_core`` cycle. Each trial places its
+events a given number of ``clk_core`` cycles (the offset) after a ``clk_hk``
+edge and raises its request a fixed number of edges later. At each offset one
+trial reads the kind's counter and counts the events in all, and a second one
+writes ``CTRL`` with bit 1 set instead. After the clear, the kind's counter
+must hold exactly the events that the read of that offset did not see, and
+the other counters must read 0. For accepted triggers that number must also
+equal the frames of the trial less the triggers that the read saw. In
+release 1.1 the events counted in the clear's own cycle are in neither, so
+the check fails at the offsets where the landing meets them.
+
+Binary searches with reads find the offsets where the landing passes the
+events, and the clears cover them with three offsets on either side.
+
+.. list-table::
+   :header-rows: 1
+
+   * - kind
+     - events
+     - ``CTRL`` written
+     - request after
+   * - trigger accepted
+     - one trigger, run high
+     - 0x3
+     - the edge
+   * - trigger dropped
+     - one trigger, run low
+     - 0x2
+     - the edge
+   * - hits written
+     - one pulse on channels 0, 2, 4 and 6 with an empty template, written
+       in four cycles
+     - 0x3
+     - 12 edges
+   * - hits lost
+     - the same pulse, whose hits reach the merge while the groups stop
+       after a write of 0 to ``PWR_CTRL``, so four are lost in one cycle
+     - 0x3
+     - 12 edges, after the write of ``PWR_CTRL``
+
+The groups stop with their up flag low for 4 ``clk_hk`` cycles before the
+clamps close, and the clear lands a few cycles before that. The lost-hit
+sweep therefore starts from the last offset whose hits still reach the merge,
+found by stepping back from 48 cycles after the offset where the hits written
+first meet the landing, and the run fails unless some cycle loses at least two
+hits. Each lost-hit trial powers the groups up again and sets ``TPL_VALID``.
 
 BIST restart sweep
 ------------------
@@ -327,9 +388,17 @@
      - ``CLEAR_CYCLES`` 5 in ``mbist_ctrl`` (the clear one cycle longer)
      - BIST took 5,785 cycles instead of 5,784 with the groups up
    * - registers
-     - ``REVISION_VALUE`` 0x0100 in ``cfg_regs`` (the sign-off command's
-       fault of the top, and ``make bench-revision-bad``)
-     - ``REVISION after reset`` reads 0x00000100
+     - ``REVISION_VALUE`` 0x0100 in ``cfg_regs`` (``make bench-revision-bad``
+       on release 1.1's sources), or 0x0103 (the sign-off command's fault of
+       the top)
+     - ``REVISION after reset`` reads the wrong value
+
+   * - registers and counter_clear
+     - ``cfg_regs`` of release 1.1 (the clear wins over the count of its
+       cycle, ``make bench-counters-old`` and the sign-off command's fault of
+       the top)
+     - ``TRIGGERS`` reads 0 after a clear with the trigger accepted at the
+       offset where the landing meets it, expected 1
 
 Misses
 ------
--- a/tb/netlist/netsim_tb.sv
+++ b/tb/netlist/netsim_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] REG_REVISION = 12'h00E;
 
   localparam logic [31:0] ID_VALUE = 32'h4E464558;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
   localparam logic [31:0] POWER_ON = 32'h0C;
   localparam logic [31:0] POWER_OFF = 32'h30;
   localparam logic [31:0] ALL_PASS = 32'h3FFF;
--- a/tb/noatak_fex_tb.sv
+++ b/tb/noatak_fex_tb.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] CH_FEATURE = 12'h103;
 
   localparam logic [31:0] ID_VALUE = 32'h4E464558;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
 
   // sizes that follow the package
   localparam logic [3:0] RING_MASK = 4'((1 << RING_BUFFERS) - 1);
@@ -362,6 +362,24 @@
     idle_samples = {CHANNELS{12'd200}};
   end
 
+  // A pulse of the models' shape added to the idle samples of some channels,
+  // starting in cycle pulse_cycle (fast and slow decay behind a short rise).
+  localparam int PULSE_SAMPLES = 160;
+  localparam real PULSE_AMPLITUDE = 900.0;
+  logic [CHANNELS-1:0] pulse_channels;
+  longint pulse_cycle;
+
+  initial begin
+    pulse_channels = '0;
+    pulse_cycle = 0;
+  end
+
+  function automatic logic [11:0] pulse_level(int sample);
+    real t;
+    t = sample + 0.3;
+    return 12'($rtoi(PULSE_AMPLITUDE * (0.75 * $exp(-t / 8.0) + 0.25 * $exp(-t / 30.0) - $exp(-t)) + 0.5));
+  endfunction
+
   // inputs driven after each edge so that the dut samples them at the next
   always @(posedge clk_core) begin
     longint index;
@@ -393,6 +411,12 @@
       end
     end
 
+    if (pulse_channels != '0 && core_cycle + 1 >= pulse_cycle && core_cycle + 1 < pulse_cycle + PULSE_SAMPLES)
+      for (int channel = 0; channel < CHANNELS; channel++)
+        if (pulse_channels[channel])
+          adc_data[SAMPLE_BITS * channel +: SAMPLE_BITS] <= idle_samples[SAMPLE_BITS * channel +: SAMPLE_BITS]
+                                                           + pulse_level(int'(core_cycle + 1 - pulse_cycle));
+
     if (ready_hold_low)
       ro_ready <= 1'b0;
     else if (ready_percent >= 100)
@@ -2140,7 +2164,7 @@
   task automatic test_registers();
     logic [31:0] value;
     logic [11:0] unmapped [8];
-    watchdog_us = 1500.0;
+    watchdog_us = 3000.0;
     load_case("template_rewrite");
     power_on_reset();
 
@@ -2269,6 +2293,264 @@
     expect_identity("after rst_hk_n");
   endtask
 
+  // counter clear against events around the landing of the write
+  localparam int KIND_ACCEPTED = 0;
+  localparam int KIND_DROPPED = 1;
+  localparam int KIND_WRITTEN = 2;
+  localparam int KIND_LOST = 3;
+  localparam int COUNTERS = 4;
+  localparam logic [CHANNELS-1:0] STRIP0_CHANNELS = CHANNELS'(8'b0101_0101);
+
+  int trial_seen [int];
+  int trial_total [int];
+  logic [31:0] trial_after [COUNTERS];
+  int trial_frames;
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      KIND_ACCEPTED: return "trigger accepted";
+      KIND_DROPPED: return "trigger dropped";
+      KIND_WRITTEN: return "hits written";
+      default: return "hits lost";
+    endcase
+  endfunction
+
+  function automatic logic [11:0] kind_counter(int kind);
+    case (kind)
+      KIND_ACCEPTED: return TRIGGERS;
+      KIND_DROPPED: return DROPPED_TRIGGERS;
+      KIND_WRITTEN: return HITS_WRITTEN;
+      default: return LOST_HITS;
+    endcase
+  endfunction
+
+  // LOST_HITS to TRIGGERS lie at 0x009 to 0x00C
+  function automatic string counter_name(int index);
+    case (index)
+      0: return "LOST_HITS";
+      1: return "DROPPED_TRIGGERS";
+      2: return "HITS_WRITTEN";
+      default: return "TRIGGERS";
+    endcase
+  endfunction
+
+  function automatic logic kind_run(int kind);
+    return kind != KIND_DROPPED;
+  endfunction
+
+  // clk_hk edges between the edge that places the events and the request
+  function automatic int kind_lead(int kind);
+    return (kind == KIND_WRITTEN || kind == KIND_LOST) ? 12 : 0;
+  endfunction
+
+  task automatic place_event(input int kind);
+    if (kind == KIND_ACCEPTED || kind == KIND_DROPPED) begin
+      manual_time = TIME_BITS'(now_time());
+      manual_trigger = 1'b1;
+    end else begin
+      pulse_cycle = core_cycle + 1;
+      pulse_channels = STRIP0_CHANNELS;
+    end
+  endtask
+
+  // One trial places the events `offset` clk_core cycles after a clk_hk edge
+  // and raises a request a fixed number of clk_hk edges after it, either a
+  // read of the kind's counter or a write of CTRL that clears the counters.
+  // The clocks keep their phase for the whole run, so a read and a clear of
+  // the same offset land in the same clk_core cycle.
+  task automatic clear_trial(input int kind, input int offset, input logic clear, output logic [31:0] sampled);
+    logic [31:0] start_count;
+    logic [31:0] value;
+    reg_write_word(REG_CTRL, {31'd0, kind_run(kind)});
+    if (!clear)
+      reg_read_word(kind_counter(kind), start_count);
+    clear_loose();
+    repeat (4) @(posedge clk_hk);
+
+    @(posedge clk_hk);
+    fork
+      begin
+        @(negedge clk_core);
+        repeat (offset) @(negedge clk_core);
+        place_event(kind);
+      end
+      begin
+        repeat (kind_lead(kind)) @(posedge clk_hk);
+        if (kind == KIND_LOST)
+          reg_write_word(PWR_CTRL, 32'd0);
+        if (clear)
+          reg_write_word(REG_CTRL, {30'd0, 1'b1, kind_run(kind)});
+        else
+          reg_read_word(kind_counter(kind), sampled);
+      end
+    join
+
+    // frames leave 128 cycles after the window, and the groups power up again
+    wait_core_cycles(PULSE_SAMPLES + 200);
+    pulse_channels = '0;
+    if (kind == KIND_LOST) begin
+      wait_power_status(32'h3F, POWER_OFF, "off");
+      power_up_groups();
+      reg_write_word(TPL_VALID, 32'(STRIP0_CHANNELS));
+      wait_core_cycles(400);
+    end
+    trial_frames = loose_trailers.size();
+
+    if (clear) begin
+      for (int index = 0; index < COUNTERS; index++)
+        reg_read_word(LOST_HITS + 12'(index), trial_after[index]);
+    end else begin
+      reg_read_word(kind_counter(kind), value);
+      trial_seen[offset] = int'(sampled - start_count);
+      trial_total[offset] = int'(value - start_count);
+      if (verbose)
+        $display("%t %s at offset %0d: %0d of %0d seen", $realtime, kind_name(kind), offset,
+                 trial_seen[offset], trial_total[offset]);
+    end
+  endtask
+
+  task automatic read_trial(input int kind, input int offset);
+    logic [31:0] sampled;
+    if (!trial_seen.exists(offset))
+      clear_trial(kind, offset, 1'b0, sampled);
+  endtask
+
+  // The read of an offset returns the events counted before its cycle, and a
+  // clear landing in that cycle must keep exactly the others.
+  task automatic sweep_clear(input int kind, input int first, input int last, input int events, output int lead_end);
+    logic [31:0] sampled;
+    int low;
+    int high;
+    int middle;
+    int tail_end;
+    int expected;
+    int several;
+    string label;
+    lead_end = first;
+    read_trial(kind, first);
+    read_trial(kind, last);
+    if (trial_seen[first] != events || trial_total[first] != events || trial_seen[last] != 0 || trial_total[last] != events) begin
+      fail($sformatf("counter sweep of %s: offsets %0d to %0d do not span the landing (%0d and %0d of %0d seen, %0d events)",
+                     kind_name(kind), first, last, trial_seen[first], trial_seen[last], trial_total[first], events));
+      return;
+    end
+
+    // first offset whose events are not all seen, last offset with one seen
+    low = first;
+    high = last;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_trial(kind, middle);
+      if (trial_seen[middle] < events)
+        high = middle;
+      else
+        low = middle;
+    end
+    lead_end = high;
+    low = first;
+    high = last;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      read_trial(kind, middle);
+      if (trial_seen[middle] > 0)
+        low = middle;
+      else
+        high = middle;
+    end
+    tail_end = low;
+
+    several = 0;
+    for (int offset = lead_end - 3; offset <= tail_end + 3; offset++) begin
+      read_trial(kind, offset);
+      if (trial_total[offset] != events)
+        fail($sformatf("counter sweep of %s: %0d events at offset %0d, expected %0d", kind_name(kind),
+                       trial_total[offset], offset, events));
+      if (offset > lead_end - 3 && trial_seen[offset] > trial_seen[offset - 1])
+        fail($sformatf("counter sweep of %s: a read at offset %0d sees more events than one at %0d", kind_name(kind),
+                       offset, offset - 1));
+      if (offset > lead_end - 3 && trial_seen[offset - 1] - trial_seen[offset] > several)
+        several = trial_seen[offset - 1] - trial_seen[offset];
+
+      clear_trial(kind, offset, 1'b1, sampled);
+      label = $sformatf("after a clear with %s at offset %0d", kind_name(kind), offset);
+      for (int index = 0; index < COUNTERS; index++) begin
+        expected = LOST_HITS + 12'(index) == kind_counter(kind) ? trial_total[offset] - trial_seen[offset] : 0;
+        if (trial_after[index] !== 32'(expected))
+          fail($sformatf("counter clear: %s reads %0d %s, expected %0d (%0d counted in all, %0d by a read at that offset)",
+                         counter_name(index), trial_after[index], label, expected, trial_total[offset], trial_seen[offset]));
+      end
+      if (kind == KIND_ACCEPTED && trial_after[3] !== 32'(trial_frames - trial_seen[offset]))
+        fail($sformatf("counter clear: TRIGGERS reads %0d %s, and %0d frames came of triggers from the clear's cycle on",
+                       trial_after[3], label, trial_frames - trial_seen[offset]));
+    end
+    $display("counter sweep of %s: clears at offsets %0d to %0d, the landing passes the events from offset %0d to %0d, at most %0d counted in one cycle",
+             kind_name(kind), lead_end - 3, tail_end + 3, lead_end, tail_end + 1, several);
+    if (kind == KIND_LOST && several < 2)
+      fail($sformatf("counter sweep of lost hits: at most %0d lost in one cycle", several));
+  endtask
+
+  task automatic setup_pulse_channels();
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (STRIP0_CHANNELS[channel]) begin
+        reg_write_word(CH_BASELINE + 12'(4 * channel), {4'd0, 12'd25, 1'b0, 3'd4, 12'd200});
+        reg_write_word(CH_PEAK + 12'(4 * channel), {8'd0, 8'd226, 4'd0, 12'd40});
+        reg_write_word(CH_FEATURE + 12'(4 * channel), {12'd0, 4'd8, 2'd0, 6'd20, 4'd0, 4'd2});
+        reg_write_word(CH_HOLD + 12'(4 * channel), {1'b1, 5'd0, 10'd300, 10'd0, 6'd8});
+      end
+  endtask
+
+  // strips run only with a valid template, so the pulsed ones take an empty one
+  task automatic load_empty_templates();
+    reg_write_word(TPL_DATA_LOW, 32'd0);
+    for (int channel = 0; channel < CHANNELS; channel++)
+      if (STRIP0_CHANNELS[channel])
+        for (int word = 0; word < 64; word++) begin
+          reg_write_word(TPL_ADDR, {22'd0, 2'(channel / STRIPS), 1'b0, 1'(channel % STRIPS), 6'(word)});
+          reg_write_word(TPL_DATA_HIGH, 32'd0);
+        end
+    reg_write_word(TPL_VALID, 32'(STRIP0_CHANNELS));
+  endtask
+
+  task automatic test_counter_clear();
+    int first;
+    int last;
+    int written;
+    int unused;
+    watchdog_us = 1500.0;
+    power_on_reset();
+    power_up_groups();
+    setup_pulse_channels();
+    load_empty_templates();
+    reg_write_word(TRIG_WINDOW, 32'd0);
+    wait_core_cycles(400);
+
+    for (int kind = KIND_ACCEPTED; kind <= KIND_WRITTEN; kind++) begin
+      trial_seen.delete();
+      trial_total.delete();
+      sweep_clear(kind, 0, kind == KIND_WRITTEN ? 160 : 40, kind == KIND_WRITTEN ? 4 : 1, written);
+    end
+
+    // Hits are lost while the groups stop with their up flag low, until the
+    // clamps close 4 clk_hk cycles later, a few cycles after the clear lands.
+    // The sweep ends at the last offset whose hits still reach the merge and
+    // starts a clk_hk cycle at a time before it, where a read sees them all.
+    trial_seen.delete();
+    trial_total.delete();
+    last = written + 48;
+    read_trial(KIND_LOST, last);
+    while (trial_total[last] == 0 && last > written) begin
+      last--;
+      read_trial(KIND_LOST, last);
+    end
+    first = last - 8;
+    read_trial(KIND_LOST, first);
+    while (trial_seen[first] != 4 && first > last - 32) begin
+      first -= 8;
+      read_trial(KIND_LOST, first);
+    end
+    sweep_clear(KIND_LOST, first, last, 4, unused);
+  endtask
+
   function automatic logic [31:0] channel_mask(logic [1:0] offset);
     case (offset)
       2'd0: return 32'h0FFF_7FFF;
@@ -2319,7 +2601,14 @@
       "power": test_power();
       "bist": test_bist();
       "bist_restart_sweep": test_bist_restart_sweep();
-      "registers": test_registers();
+      "registers": begin
+        test_registers();
+        stop_case();
+        triggers_accepted = 0;
+        order_known = 1'b0;
+        test_counter_clear();
+      end
+      "counter_clear": test_counter_clear();
       default: fail({"unknown test ", test_name});
     endcase
   endtask
