Noatak-FEX design review
========================

The plan was checked against the requirements before design work by
working concrete cases through it. Findings R1 to R16 came from that
review. Findings C1 to C6 were found afterwards by reading the plan and the
requirements, and each of them held for the plan as written. Finding C7
came from a run of the top-level testbench after the RTL freeze, and C8
from the first flat timing run of both levels (flat-1). Findings C9 and
C10 concern the releases after 1.0 and are fixed in release 1.1. Finding
C11 concerns the clear of the counters and is fixed in release 1.2.
Findings C12 to C18 are risks of the power recovery plan for release 2.0,
found by working its clock gates through the test, BIST and power-down
modes and through the clock tree. Every
fix below is in the specification. Bench runs are plusargs of the top-level
testbench (``+test=NAME``). Synthesis and layout runs are named by their run
record (synth-2, route-7), and the placed-design check is the floorplan and
scan check that runs on every placed level.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pedestal 200, shift 4, first pulse sample 1200. The freeze came from
       the previous sample's comparison, so the baseline took in the first
       pulse sample, rose by 62 and froze there, and every charge of the
       pulse was 62 counts a sample low. An integer baseline also never
       followed a drift of +10 at shift 4.
     - serious
     - The update lags one sample and uses that sample's registered
       comparison. The baseline keeps as many fraction bits as the largest
       shift.
     - bench run ``baseline``
   * - R2
     - Raw blocks sent after the previous frame. A lone trigger with W = 32
       on eight ring buffers lost its last blocks, and a second trigger 30
       cycles later lost all of its raw data.
     - serious
     - Typed link words, raw blocks with priority and read as soon as the
       window is written, W at most 16, a stated loss-free envelope, and a
       check and flag on every raw word.
     - bench run ``raw_envelope``
   * - R3
     - At one record per three cycles over 16 strips a strip sees a pulse
       every 48 cycles, inside the 64-tap template. Removing only one other
       pulse left a third pulse's peak in the charge window.
     - serious
     - Templates superpose in a correction line, each pulse is measured on
       the residual plus its own template, records carry earlier and later
       overlap flags, and a peak found with three templates active is
       flagged.
     - bench run ``pileup``
   * - R4
     - A sticky bit taken from whole digits under the guard digit, or from
       the whole top dropped digit, rounds one of 0x1228 (to 0x122) and
       0x1229 (to 0x123) wrongly.
     - serious
     - The guard is the top dropped bit and the sticky bit is the OR of the
       three bits under it and of every lower dropped digit.
     - bench run ``charge``
   * - R5
     - A 1,000-cycle window at the sustained rate needs 333 entries of the
       256-entry hit buffer, and a queued trigger could be served after
       its window was overwritten, with no flag.
     - minor
     - pre + post at most 512, a tail pointer, and a trailer flag when the
       window starts before the oldest kept entry.
     - bench run ``hit_buffer``
   * - R6
     - ``rst_hk_n`` alone sent the sequencer to OFF. Clamps and group reset
       switched within 1 ns while the synchronized group-up flag read 1 for
       two or three more ``clk_core`` edges, so a half-clamped record could
       enter the hit buffer.
     - serious
     - ``rst_hk_n`` alone clears only the register port and its handshake.
       The sequencer, ``pwr_sw_en`` and the clamps go to OFF only when both
       resets are asserted.
     - bench run ``reset_hk``
   * - R7
     - Power-down or power-on reset during a raw read left ``raw_collect``
       waiting for words that never came, so the frame never ended and the
       link stalled.
     - serious
     - While a group's up flag is low, its pending and new raw blocks close
       empty and flagged, and ``hit_merge`` drops its partial input and
       counts the lost hits.
     - bench run ``power``
   * - R8
     - A hit stored at time 0x1234 in a quiet detector matched a trigger at
       0x1240 one time-stamp wrap later, and after BIST or power-on the
       buffer held March data that could match. A raw read stalled by
       back-pressure was overtaken by the write address of the two-port
       macro, which has no conflict handling.
     - serious
     - Entries older than 2^14 cycles retire, reset and the end of BIST
       empty the buffer, raw words are checked one by one and a read never
       meets the write address.
     - bench runs ``hit_buffer`` and ``raw_envelope``
   * - R9
     - The sequencer's flops shift in the ``clk_hk`` chain, so during scan
       shift ``pwr_sw_en`` and the group reset followed the pattern, wiped
       the group chains and could cut VDD_SW with the clamps transparent.
     - serious
     - In ``test_mode`` ``pwr_sw_en`` is held high and group reset follows
       ``rst_core_n`` alone.
     - bench run ``power``, and a scan shift simulation (all ones, all
       zeros and alternating bits through every chain) that is not yet
       written
   * - R10
     - With the groups off, clamped fail flags read 0, so BIST reported 24
       of 26 memories good. After BIST the templates held March data and
       stayed marked valid.
     - serious
     - Pass flags are active high, so a clamped group fails. Template-valid
       is cleared on BIST entry and by group reset.
     - bench run ``bist``
   * - R11
     - ``rst_core_n`` 5 ns after the acknowledge rose gave ``reg_ack`` with
       reset read data, and ``rst_hk_n`` after the first synchronizer stage
       turned a core write into a write to address 0.
     - minor
     - The address, write-data and read-data hold registers have no reset,
       and the core side acts on a request only outside reset.
     - bench runs ``reset_min`` and ``reset_core``
   * - R12
     - An unbiased 3-bit base-16 exponent cannot normalize magnitudes from 1
       to 255.
     - minor
     - Exponent bias of 2, value m x 16^(e-2) with e from 0 to 6.
     - bench run ``charge``
   * - R13
     - At 1,300 x 970 um the plan's 18 um2 per cell was exactly break-even,
       while the kit's 63.5 um2 scan flops and 5,400 to 7,000 flops per
       partition give 21 to 24 um2 per cell, and 24 um2 needs 7.45 mm2.
     - serious
     - 20 um2 per cell plus 8% for tree and repair, charge pre-window at
       most 8 samples, an order of remedies above 20.5 um2 per cell, and
       ``STRIPS`` set after the first synthesis to bring the partition
       nearest 28,000 cells. Result: cells averaged 14.6 um2, but four
       strips held 50,815 cells, the excess in arithmetic rather than
       flops, so trimming could not close the gap and ``STRIPS`` = 2
       (27,813 cells, synth-2). The partition is 1,333.44 x 820 um at
       60.2% and the outline 6.49 mm2 (route-7).
     - runs synth-1, synth-2 and route-7
   * - R14
     - The top holds about 4,000 to 5,200 ``clk_core`` flops, far over two
       chains of 1,500.
     - serious
     - 6 chains in each group and 5 in the top, 29 in all, each at most
       1,300 flops. The top's ``clk_core`` flops were brought from 5,682
       down to 4,982 by removing register copies and relays in the top.
       Measured: 600 flops on each group chain, 1,272 to 1,274 on the
       top's ``clk_core`` chains and 127 on ``clk_hk`` (route-7), so every
       chain meets the limit. The top's netlist of commit 2cd27c4 gives
       chains of 1,244 to 1,246.
     - placed-design check and ``make check-scan``, run route-7
   * - R15
     - Above ``u_group1`` and ``u_group2`` the hub, two configuration banks
       and the hit-buffer SRAMs came to 77% of the strip at 18 um2 per
       cell.
     - serious
     - The hub is spread along the strip in a band along its north edge,
       no 500 um window may be above 65%, and the strip is sized to about
       a third utilization (351.54 um) for its wiring. Measured: 11,610 of
       the 11,614 hub cells in its span, and every window of the routed
       strip at most 64.6% (2,600 to 3,100 um, under the hit-buffer
       memories, route-7).
     - placed-design check and ``make check-strip`` on the routed layout,
       run route-7. Global routing still ends with 7,313 tracks of
       overflow over the west hit-buffer memory (route-7), which the
       detailed router closes without a violation. This stays open.
   * - R16
     - With 0.5 ns of SRAM clock advance, data-input hold (1.03 ns slow,
       0.40 ns fast) against a minimum flop clock-to-output of 0.30 and
       0.14 ns missed by 0.28 ns slow and 0.06 ns fast.
     - minor
     - 0.8 ns of advance at the slow corner, and hold at the SRAM inputs
       checked at both corners.
     - hold at every SRAM input of the routed layouts of route-7: worst
       slack +0.179 ns slow and +0.116 ns fast in the partition, +0.129 ns
       slow and +0.080 ns fast at the top
   * - C1
     - The hit search had no defined start. A hit at 1250 with a charge
       post-window of 55 reaches the hit buffer after a search for the
       window [1000, 1256) has already passed, and is lost without a flag.
     - serious
     - The search starts no earlier than T + post + L, with L = 128 cycles
       bounding hit time to hit-buffer write with full merge queues.
       Records older than L at the buffer are dropped and counted.
     - bench run ``hit_buffer``
   * - C2
     - A level shift larger than the threshold, or a pedestal that moved
       since configuration, froze the baseline tracker for good.
     - serious
     - A freeze limit on consecutive samples over the threshold, after
       which updates resume until the sample is back under the threshold.
     - bench run ``baseline``
   * - C3
     - In the six-cycle pile-up loop pulse A reads its template in cycles 1,
       5 and 9, and pulse B decided in cycle 8 needs the port in cycle 9.
     - serious
     - A new peak's first read has absolute priority, and the following
       words of active templates are prefetched.
     - bench run ``pileup``
   * - C4
     - The raw-window check against the write address could not see a
       sample one buffer wrap too new, nor one from before writing began.
     - serious
     - Requests carry the full 16-bit sample time. A word is accepted only
       when it is younger than the buffer and was written since the last
       group reset or BIST.
     - bench run ``raw_envelope``
   * - C5
     - A search could read the oldest hit-buffer entry in the cycle that
       overwrites it, which the two-port macro leaves undefined.
     - serious
     - The tail entry retires at least one cycle before its address is
       written, and the matcher never reads the address being written.
     - bench run ``hit_buffer``
   * - C6
     - Hits arrive out of time order, so the incomplete flag missed real
       losses and marked complete frames, and after reset the first window
       was flagged.
     - minor
     - The latest time of any removed or dropped hit is kept, with expiry,
       and a frame is flagged exactly when its window starts at or before
       it.
     - bench run ``hit_buffer``
   * - C7
     - The specification cleared the pass flags on entry and stopped a run
       when BIST mode was left, and gave no rule for entering again. The
       clear lasted one cycle and came 2 cycles after the last operation of
       the run that was left at the earliest, while a read reaches the hit
       buffer's flags 5 cycles after its operation and a group's 2 cycles
       after such a clear. BIST left 1,924 cycles after ``test_mbist`` rose
       and entered again one cycle later: reads of the run that was left,
       which mismatched after the memories had lost their BIST enable for
       that cycle, cleared the new run's flags of the four ring buffers and
       both hit-buffer memories (``BIST_PASS`` 0x06DB, every memory
       fault-free).
     - serious
     - The clear lasts 4 cycles, until every read of the run that was left
       has passed. The restart rule is stated: ``test_mbist`` may rise again
       in any cycle after it was low for a cycle, and the new run's result
       depends only on the new run.
     - bench run ``bist`` with ``+restart_offset=1924``
   * - C8
     - The plan timed the top against the partition's Liberty view and
       bounded no transition at the partition's pins. The template data
       from ``u_cfg_regs`` to ``u_group3`` ran on top-level nets of about
       4 mm with slews of 0.65 to 1.16 ns, beyond the slews at which the
       view was characterized, and flat timing missed setup by 1.343 ns
       while the top's own run passed.
     - serious
     - Every data input of the partition's view carries a 0.4 ns
       transition limit, which the top's repair meets with repeaters along
       the long nets (cut every 400 um). The view is written from sign-off's
       extraction of the routed partition, one corner a session.
     - flat timing (flat-4), ``make flat-boundary``
   * - C9
     - ``ID`` reads 0x4E464558 in every release, and no other register
       holds a release number, so the chip's software cannot tell which
       release of the block it talks to.
     - minor
     - ``REVISION`` at core address 0x00E holds the major release in bits
       15:8 and the minor in bits 7:0, and reads 0x00000101 in release
       1.1. Its bits come from tie cells, a pair for each bit in the
       netlist, so a later release changes it in metal alone.
     - bench run ``registers`` and the netlist runs ``reset`` and ``power``,
       with the sign-off fault that changes one bit of the constant
   * - C10
     - Neither level holds spare cells, so any logic fix after release 1.0,
       even of one gate, changes the base layers and needs every mask
       again.
     - serious
     - Both levels hold clusters of spare cells on a grid of at most
       200 um, one of each kind in every cluster, with single spares added
       where a placed cell was still farther than 150 um from one, so that
       a later fix can be made in metal.
     - the ECO stage's own reach check (``eco_place.json``, farthest cell
       149.6 um in the partition and 147.4 um at the top) and the
       sign-off's frozen check
   * - C11
     - Software starts a run by writing ``CTRL`` = 0x3 (run, clear
       counters). A trigger accepted in the ``clk_core`` cycle in which
       that write lands still produces its readout frame, but the clear
       wins over the increment in that cycle and ``TRIGGERS`` reads 0, so
       the frames received since the clear exceed ``TRIGGERS`` by one.
       ``HITS_WRITTEN``, ``DROPPED_TRIGGERS`` and ``LOST_HITS`` lose their
       event the same way, and ``LOST_HITS`` can lose several at once,
       since it adds the merge's count of lost hits. The register port is
       asynchronous to ``clk_core``, so software cannot avoid the cycle.
     - serious
     - In the clear's cycle each counter takes that cycle's count instead
       of 0, and outside that cycle nothing changes. ``TRIGGERS`` reads 1
       when a trigger was accepted in that cycle, and ``LOST_HITS`` that
       cycle's count of lost hits. Release 1.2 makes the change in metal
       on spare cells, and ``REVISION`` reads 0x00000102.
     - bench run ``counter_clear`` on the RTL and the netlists, which
       fails on release 1.1's and passes on release 1.2's, and the
       sign-off fault of the top that restores release 1.1's clear
   * - C12
     - A gate on ``ring_buffer.bist_rdata`` with the enable ``bist_en`` is
       right, but a gate on ``hit_buffer.port_a_data`` with only
       ``fetch_stage[1]`` stops the clock in the BIST read cycles, so the
       March test compares stale words and fails good memories. A gate on
       a boundary register with the group's clamped ``valid`` holds the
       register through a power-down, which is right, but the same gate
       on the sequencer, a reset synchronizer or a clamp enable would stop
       the power-down itself.
     - serious
     - Every new enable includes the BIST reads of its bank where BIST
       reaches it, and the release of the bank's reset, as ``u_pulse_gate``
       does with ``bist_en`` and ``!strip_rst_n``. Every gate takes
       ``test_mode`` as its test enable. No gate serves ``power_seq``,
       ``reset_sync``, ``sync_2ff``, the clamps or ``clk_hk``.
     - bench runs ``bist``, ``power`` and ``bist_restart_sweep`` on
       release 2.0's RTL and final netlists (sign-off checks ``bench`` and
       ``gatesim`` at both levels, signoff-20, signoff-21 and signoff-22), the netlist runs for reset,
       power-down and power-up, BIST and BIST restart (``make netsim``),
       with release 1.2's testbench unchanged
   * - C13
     - The tree builder balances gated branches against free ones
       coarsely. On other blocks, skew rose from 20 ps to 133 ps with
       gates, and to 270 to 330 ps at 17,000 cells. At the top, a gated
       ``hit_merge.fifo_data`` launching into a free ``hit_merge``
       register, or a gated boundary register next to a free one, then
       loses that skew from its setup or hold slack, and the port
       registers drift from the mean arrival that the port budgets
       assume.
     - serious
     - Gates stand at the root of their bank's leaf clusters, and the
       tree is built with the gate outputs as branches of the balanced
       tree. The skew at the flops and the port registers' arrival are
       read after the tree, before routing.
     - ``make clock-arrivals`` after the tree and after routing (flop
       spread, each gate's offset, port registers against the mean),
       sign-off checks ``clocks`` and ``slack`` at both levels and flat
       timing at both corners (signoff-20, signoff-21 and signoff-22)
   * - C14
     - A gate adds its own delay to its branch. A path from a free flop
       into a gated one is then captured later, and at the fast corner a
       short path (a FIFO slot written from the flop in front of it) can
       miss hold. The SRAM pins' 0.8 ns advance is set on the free tree
       and must hold for memories whose address and data flops are gated.
     - serious
     - Hold is repaired at both corners after the tree, with the margin
       of release 1.2, and the advance is checked on every SRAM pin after
       the tree.
     - sign-off check ``slack`` (hold at the fast corner), flat timing at
       the fast corner, and every memory clock pin's advance in ``make
       clock-arrivals`` (0.8 ns within 0.15 ns), signoff-20, signoff-21 and signoff-22
   * - C15
     - Scan through gated banks. With the gate's test enable tied off, a
       chain through ``raw_collect.word_fifo`` shifts only in cycles with
       ``word_push``, so shift fails. Capture through a gate is not timed
       by any mode.
     - serious
     - ``test_mode`` opens every gate, as in release 1.2, and the scan
       flop replacement and stitching run after the gates are placed.
       Capture timing stays open, as for release 1.2.
     - scan shift simulation through every chain of both levels on
       release 2.0's netlists (``make checks``), sign-off mode ``shift``
       (signoff-20, signoff-21 and signoff-22)
   * - C16
     - Where a bank loads in every cycle, its enable is the condition
       under which its value is read, so the gated register holds a
       different value in the cycles in which it is not read. The
       equivalence checker compares the registers' next states and fails
       on such a bank, and a wrong read condition (``front_time`` read by
       ``tail_aged`` when ``front_valid`` is low) would change function
       without any port showing it in the testbench.
     - serious
     - The RTL's own load condition is used wherever one exists. A bank
       with a derived enable gets a sequential proof that its reads are
       unchanged, or stays ungated. The configuration copies use
       ``cfg != copy``, which loads exactly what they load now.
     - equivalence of release 2.0's netlists against its RTL (``make
       equiv``, sign-off checks ``equiv`` and ``rtl``, signoff-20, signoff-21 and signoff-22); no bank
       with an enable derived from reads is gated, and release 1.2's RTL is
       equal to release 2.0's synthesized top with its gates read as
       enables (the equivalence checker, run once); release 1.2's
       testbench passes unchanged
   * - C17
     - The ring buffer's write select follows the strips' enables. A raw
       request right after a strip is enabled reads ring entries written
       before it was disabled, which still carry that old run's samples
       and flags.
     - moderate
     - Release 2.0 keeps the write select tied to 1, so every ring entry
       carries the flags of its own cycle, as in release 1.2. The plan's
       item for the select is dropped. It saved nothing while running or
       in standby.
     - bench runs ``raw_envelope`` and ``workload`` on release 2.0's RTL,
       ring_buffer.sv with the select tied to 1
   * - C18
     - The sign-off's power check takes the whole workload run, in which
       ``CTRL.run`` is set for 11,199 of 112,298 cycles, so its 124.27 mW
       and the IR checks built on it stand at 45% of the power while
       running (274.8 mW). At 1.25 times the running power the top's own
       VSS drop is 16.2 mV, about 1.08% at the running power, against the
       sign-off's 0.8% a level. Clock gates lower the idle power far more
       than the running power, so the gap grows in release 2.0.
     - serious
     - Release 2.0 sets the sign-off's power window to the running part
       at both levels and judges IR there. The 1.6% at that power is split
       as the drops fall: 1.2% in the top's grid, which carries all four
       partitions' current along the die, and 0.4% inside a partition.
       The sign-off's limits take this split in place of 0.8% a level.
     - sign-off checks ``power`` and ``ir`` with the running window, the
       project's IR check at the running power (make power-window-ir)

The review also found the partition's clock and reset pins listed on the
south edge. They are on the north edge.
