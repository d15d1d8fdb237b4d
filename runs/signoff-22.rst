signoff-22: release 2.0, make signoff from a clean clone
========================================================

signoff-22 is ``make signoff`` in a clean clone of 3846c67, on 15 cores
with the layout at four threads. It rebuilt both levels from an empty
build, signed off each level and ran every project step, 32 of 32 steps
passing in 69 minutes (07:12 to 08:20). The same clone then ran ``signoff
run --release`` at both levels, and power-5 measured standby and whole-run
power on its layouts. The report lines of each run are in
``runs/signoff-22/``. The commands were::

    git clone <main> rel23 && cd rel23
    make signoff
    signoff run signoff/fex_group.toml --release -j 5 --out build/signoff/release-fex_group
    signoff run signoff/noatak_fex.toml --release -j 6 --out build/signoff/release-noatak_fex

It replaces signoff-21's layouts. Three changes lie between them:

- The partition's tree and route repair keep a hold margin of 0.07 ns in
  place of 0.1 ns (9fd9068). At 0.1 ns the gated branches doubled the hold
  buffers, and the partition filled release 1.2's outline at 63.2%. It is
  now 62.5%, within the floorplan's 62% and 1 point.
- A second top-level bench, ``tests/unit/top/noatak_fex_extra_tb.sv``,
  which the sign-off counts as an extra bench for coverage and mutants
  (fbebdbf, 6828216). The locked testbench is unchanged.
- The final stage removes ties that the routed repair leaves without a
  load (3846c67). The repair gave the loads of a crowded tie ties of their
  own and left the first one unconnected: 283 at the top, most of them at
  the hit buffer's memory pins, and 166 in the partition.

Before the clean run
--------------------

A worktree of 9fd9068 first laid out both levels (21 minutes) and ran
``make signoff``. The partition signed off at 62.7%, and the top laid out
against its views closed its timing repair at +0.103 ns in the router's
view, as trial C of signoff-21 had. Every step passed but three, each
expected: the top's record (its figures had moved), the top's mutant
score (still 25 of 30), and ``checks``, which found the row
``check_utilization`` listed while the check passed. A run of ``signoff
run --only bench,coverage,mutants,gatesim`` with the second bench then
counted 26 of 30 and 20 of 20 at the top, with the framer's lost reset
still alive, which led to the bench's test-mode step. ``make
power-standby`` on that layout stopped on 283 tie outputs without
activity. They belonged to ties with no load, which led to 3846c67.

Verdicts
--------

``fex_group``: SIGNOFF PASS, 29 checks passed.

``noatak_fex``: SIGNOFF PASS, 31 checks passed::

    PASS  slack        93 of 93 items passed
    PASS  ir           3 of 3 items passed, 740 s
    PASS  lvs          11 of 11 items passed, 790 s
    PASS  drc          3 of 3 items passed, 803 s
    PASS  mutants      2 of 2 items passed, 863 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: survivor 4 (all): rtl/trigger_matcher.sv:185: 'now[SNAPSHOT_SHIFT-1:0] == '0' stuck at 1, ...
            note: survivor 8 (all): rtl/fex_strip.sv:117: u_group2.strip[1].u_strip.baseline_shift is never reset
            note: survivor 10 (all): rtl/peak_finder.sv:38: ... since_last[0] stuck at 0 in 'since_last >= DEAD_TIME', ...
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS noatak_fex: 31 passed; not applicable: lock, frozen, rebuilt

.. list-table:: sign-off figures
   :header-rows: 1

   * - figure
     - ``fex_group`` signoff-21
     - ``fex_group`` signoff-22
     - ``noatak_fex`` signoff-21
     - ``noatak_fex`` signoff-22
   * - setup, slow corner, every mode
     - +0.136 ns
     - +0.151 ns
     - +0.016 ns
     - +0.083 ns
   * - hold, both corners
     - +0.059 ns
     - +0.048 ns
     - +0.095 ns
     - +0.101 ns
   * - IR at the running power (bar 0.4% and 1.2%)
     - 0.184%
     - 0.267%
     - VSS 1.04%, VDD_SW 0.53%, VDD_AON 0.32%
     - VSS 1.026%, VDD_SW 0.529%, VDD_AON 0.298%
   * - power in the window
     - 52.56 mW
     - 52.52 mW
     - 244.58 mW
     - 244.41 mW
   * - cell area
     - 499,597 um2
     - 494,468 um2
     - 649,737 um2
     - 624,584 um2
   * - mutants, all and control
     - 93.3% and 80%
     - 93.3% and 80%
     - 83.3% and 95%
     - 90% and 100% (83.3% and 95% by the locked testbench)
   * - lines and branches
     - 100% and 99.6%
     - 100% and 99.6%
     - 8 of 8 items
     - 100% and 99.4% (99.3% branches by the locked testbench)

The block draws 244.41 mW while running, 88.0% of release 1.2's 277.65 mW:
4 x 52.52 mW in the partitions and 34.33 mW in the top's own cells. The
top's timing repair resized cells and added 26 hold buffers, 38 cells in
all, against 1,017 buffers in signoff-21, so the top's cell area is
25,153 um2 smaller::

    eco timing: before, setup -0.107 ns, hold -0.148 ns
    eco timing: 38 cells new or resized

Mutants
-------

The locked testbench catches 25 of the top's 30 drawn mutants and 19 of
20 in control logic. With the second bench the sign-off counts 27 of 30
and 20 of 20. The second bench catches these three:

.. list-table::
   :header-rows: 1

   * - mutant
     - run
     - how
   * - ``iso_clamp.sv:39``, group 1's ``hit_lost`` clamped to 0
     - ``hit_lost``
     - Each group's queue is made to drop one record, and ``LOST_HITS``
       must rise by one and the trigger's frame be flagged incomplete. No
       legal configuration fills a group queue (a strip gives at most two
       records in adjacent cycles), so the run writes a strip's ``post``
       while the strip is enabled, which the strip's configuration rule
       forbids, and releases three waiting records of both strips at once.
   * - ``readout_framer.sv:139``, ``skid_valid`` never reset
     - ``skid_reset``
     - With the skid register full, a 1 ns pulse of ``rst_core_n`` between
       clock edges in test mode, which passes the reset straight to the
       flops. The link must stay idle. A reset over a clock edge cannot
       show this mutant, because the register's next-state logic clears it
       while ``ro_valid`` is held low.
   * - ``hit_buffer.sv:361``, ``epoch_empty`` stuck at 0 (control)
     - ``hit_buffer``
     - Bursts that overwrite the hit buffer, placed so that the last lost
       hit's bound falls just before an epoch boundary. The windows after
       it must be whole and unflagged.

``make bench-extra-bad`` applies a patch for each (four, since the lost
reset has a patch that holds the register through reset and one that
keeps its next-state logic), and each fails a run; the bench before the
test-mode step passes on the second patch. Three survivors stay:
``peak_finder.sv:38``, proved equivalent by k-induction (``make
prove-survivors``); ``trigger_matcher.sv:185``, which only undoes the
snapshot bank's clock gate and whose proof did not close; and
``fex_strip.sv:117``, a configuration copy that loads ``cfg`` in reset
too, without a proof. The extra bench does not count at a release, so the
release run still fails the top's mutant score.

Project steps
-------------

Every step of ``make signoff`` passed::

    PASS  signoff-group
    PASS  signoff-top
    PASS  power-window-check
    PASS  checks                (utilization 62.5%)
    PASS  flow-check
    PASS  netsim
    PASS  equiv
    PASS  flat-timing
    PASS  ir-check
    PASS  handoff-check
    PASS  lef-compare
    PASS  revision-pairs-check  (16 of 16 bits)
    PASS  clock-arrivals        (68 of 68 items)
    ...                         (32 of 32 steps, each check with its -bad input)

Flat timing of both levels, worst over the four modes::

    PASS  func     slow  setup +0.082 ns (TNS 0.00)  hold +0.169 ns (TNS 0.00)
    PASS  func     fast  setup +2.147 ns (TNS 0.00)  hold +0.058 ns (TNS 0.00)

``make ir-check``, both levels added at 1.25 times the running power::

    PASS  VDD_AON: 0.371% of 1.2 V with the levels added
    PASS  VDD_SW: 1.080% of 1.2 V with the levels added
    PASS  VSS: 1.360% of 1.2 V with the levels added

Release runs
------------

Both release runs ran side by side in the same clone after ``make
signoff``, from 08:20 to 09:01, beside ci-10::

    SIGNOFF PASS fex_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1986 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL noatak_fex (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, rebuilt

A release run counts the locked testbench alone, which catches 25 of the
top's 30 mutants, so it fails the top. Every other check passes at both
levels under the release bars. The commit is tagged ``v2.0``.

Global routing
--------------

Global routing still ends with overflow, which the detailed router clears
at both levels: 84 tracks in the partition (Metal5 49, Metal3 15, Metal2
13, Metal4 7), at the west mouth of the gap between strip 1's memory and
the ring memory, and 124 at the top (Metal5 93, Metal3 24), along the
strip over the hit merge. The row ``route_overflow`` stays in
``signoff/pending`` with the cause.

Not run or not met
------------------

- The release run counts the locked testbench alone, and fails the top's
  mutant score at 83.3% (section Release runs).
- Standby power (power-5) and global-route overflow stay open.
- The lock check is N/A in a clean clone; ``signoff lock`` passes in the
  development checkout.
- The second bench runs on the RTL alone in ``make bench-extra``. The
  sign-off's gate-level check shows 24 of 24 items, the same count as in
  signoff-21 without the second bench, so its runs were not seen on the
  netlists.

Continuous integration
----------------------

ci-10 ran ``.ci/run`` with an empty HOME on a clean clone of 3846c67:
13 of 13 steps passed in 41 minutes (08:13 to 08:54), beside this run.
The commits after 3846c67 change documents, run records, pictures and
``signoff/pending`` rows, and add runs of the second bench and its mutant
patches in the project's simulator to CI (``make bench-extra-simulator``
and its -bad target, 4 and 17 seconds). None of them is a layout input.
Of the pending rows, only the reasons changed, and the new row
``mutant_power_enable`` is one that no check reads.
