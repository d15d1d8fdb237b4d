signoff-21: release 2.0, make signoff from a clean clone
========================================================

signoff-21 is ``make signoff`` in a clean clone of 08d50f9, on 15 cores
with the layout at four threads. It rebuilt both levels from an empty
build, signed off each level and ran every project step, 32 of 32 steps
passing in 78 minutes (02:01 to 03:19). The same clone then ran ``signoff
run --release`` at both levels. The final DEF of both levels equals that of
a worktree of the same commit, on which power-4 measured standby and
whole-run power. The commands were::

    git clone <main> rel22 && cd rel22
    make signoff
    signoff run signoff/fex_group.toml --release --out build/signoff/release-fex_group
    signoff run signoff/noatak_fex.toml --release --out build/signoff/release-noatak_fex

Verdicts
--------

``fex_group``: SIGNOFF PASS, 29 checks passed, its record within 2% of
``runs/signoff.csv``. The partition's layout is signoff-20's, DEF for DEF,
and its figures equal signoff-20's: setup +0.136 ns, hold +0.059 ns, IR
0.184% at the running power (bar 0.4%), 52.56 mW in the window, lines and
branches 100% and 99.6%, mutants 93.3% and 80%.

``noatak_fex``: SIGNOFF OPEN, 30 checks passed and the mutant score open,
as ``signoff/pending`` lists it::

    PASS  slack        93 of 93 items passed, 351 s
    PASS  ir           3 of 3 items passed, 1085 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  lvs          11 of 11 items passed, 1169 s
    OPEN  mutants      1 of 2 items passed, 1209 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN noatak_fex (not signed off): 30 passed; open: mutants; not applicable: lock, frozen, rebuilt

.. list-table:: the top's sign-off figures
   :header-rows: 1

   * - figure
     - signoff-20
     - signoff-21
   * - setup, slow corner, every mode
     - +0.009 ns
     - +0.016 ns
   * - hold, both corners
     - +0.094 ns
     - +0.095 ns
   * - IR at the running power, VSS, VDD_SW, VDD_AON (bar 1.2%)
     - 1.04%, 0.53%, 0.29%
     - 1.04%, 0.53%, 0.32%
   * - block power in the window
     - 244.70 mW
     - 244.58 mW
   * - the top's cell area
     - 660,736 um2
     - 649,737 um2
   * - mutants, all and control
     - 83.3% and 95%
     - 83.3% and 95%

The block draws 244.58 mW while running, 88.1% of release 1.2's 277.65 mW,
of which 4 x 52.56 mW in the partitions and 34.34 mW in the top's own
cells. ``make ir-check`` with both levels added at 1.25 times the running
power gives VSS 1.361%, VDD_SW 1.083% and VDD_AON 0.393% (limit 2%).

Project steps
-------------

Every step of ``make signoff`` passed::

    PASS  signoff-group
    PASS  signoff-top
    PASS  power-window-check
    PASS  power-window-check-bad
    PASS  checks                (utilization 63.2%, listed open)
    PASS  flat-timing
    PASS  ir-check
    PASS  revision-pairs-check  (16 of 16 bits)
    PASS  clock-arrivals        (68 of 68 items)
    ...                         (32 of 32 steps)

Flat timing of both levels now meets every mode at both corners::

    PASS  func     slow  setup +0.020 ns (TNS 0.00)  hold +0.198 ns (TNS 0.00)
    PASS  func     fast  setup +2.116 ns (TNS 0.00)  hold +0.016 ns (TNS 0.00)

What changed from signoff-20 is the top's timing repair alone, which read
``constraints/noatak_fex_flat.sdc`` on top of the layout's constraints
(integration notes, section Flat timing). Before it, sign-off's extraction
gave the repair -0.497 ns of setup (``test_scan_out[7]`` against the moved
reference) and -0.130 ns of hold (``u_reg_port.rdata_hold[21]``), and the
repair added 1,017 buffers and 24 hold buffers::

    eco timing: before, setup -0.497 ns, hold -0.130 ns
    eco timing: 1655 cells new or resized
    eco timing: 633 nets with other pins routed again

Release runs
------------

Both release runs ran side by side in the same clone after ``make
signoff``, from 03:19 to 03:54::

    SIGNOFF PASS fex_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1620 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL noatak_fex (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, rebuilt

A release run counts no pending row, so the top's mutant score, open in
``make signoff``, fails it. Every other check passes at both levels under
the release bars. The commit is tagged ``v2.0``.

Layouts tried before the release layout
---------------------------------------

Before release 2.0's layout was settled, six layouts were tried on
worktrees of the same commits, each from an empty or a copied build with
``make layout``. They aimed at the three misses of signoff-20: flat
timing, the partition's utilization and the top's standby power.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - outcome
   * - partition, hold margin 0.05 ns
     - ``HOLD_MARGIN`` of tree and route repair 0.05 ns (0.1 ns)
     - utilization 62.6%, router's hold slack 0.085 ns; not carried on
   * - partition, hold margin 0.07 ns
     - the same at 0.07 ns (dd9c193)
     - utilization 62.7%, SIGNOFF PASS (setup +0.151 ns, hold +0.048 ns,
       IR 0.267%, 52.52 mW)
   * - D: top with boundary data gates, partition at 0.07 ns
     - eight gates on the boundary's raw word and hit data banks, enabled
       by ``input != bank`` or reset (a728f73)
     - setup -0.68 ns after the timing repair, on a chain of 50 repeaters
       from ``u_hit_buffer.bist_data_q`` that the route-stage repair left;
       repair with buffer removal allowed gave the same
   * - C: top without the gates, partition at 0.07 ns
     - release 2.0's first top against the new partition's views
     - repair closed (router's setup +0.103 ns); not signed off, since the
       gates were still to be tried (E)
   * - E: top with the gates, partition at 0.1 ns
     - as D, against release 2.0's first partition
     - repair closed (+0.137 ns), but ``revision-pairs-check`` found bit
       15's tracks taken by ``u_cfg_regs.hits_written[15]`` within spacing
       of its Via1, and the four-state power-up run read unknown raw words
       (a compare of an unknown word keeps the gate unknown)
   * - F: E with the gates also opened by the valid, and Metal2 kept free
       beside the REVISION pins in routing
     - d8d8766 and e44a199
     - the power-up run passed, but the added cells grew the top's strip by
       one row pair (die 1,205.12 um high against release 1.2's 1,197.56),
       the tree spread the flops 0.176 ns after CTS (bound 0.12 ns), and
       the router's check of the final database left one marker
   * - R: release 2.0's first top with the Metal2 clearance alone
     - d8d8766 without the gates
     - the routes through the configuration banks left -0.256 ns of setup
       that the timing repair could not close
   * - S: release 2.0's first top, partition and routes, with the
       flat-timing reference in the timing repair
     - ee495e5 and 5ab86d6
     - the release layout below

The standby target therefore stays missed with release 2.0's first gates.
The boundary data gates would have stopped 352 more flops of the top in
standby, but no layout with them kept the outline and closed. The
partition keeps its first layout at 63.2%. Trial C, with the 0.07 ns
partition and no gates, closed its timing repair but was never signed
off, and the release took S, which rebuilds signoff-20's signed-off
layouts exactly up to the top's timing repair.

Not run or not met
------------------

- The top's mutant score (83.3% against 85%) stays open, so the top is not
  signed off. The release run at the top fails on it.
- Standby (22.18 mW against 21.2 mW, power-4), the partition's utilization
  (63.2%) and global-route overflow (95 and 147 tracks) stay open.
- The lock check is N/A in a clean clone; ``signoff lock`` passes in the
  development checkout.

Continuous integration and release 1.2
--------------------------------------

ci-9 ran ``.ci/run`` with an empty HOME on a clean clone of 9921096, which
differs from 08d50f9 in documents and run records and in
``mk/power_wholerun.mk``: 13 of 13 steps passed in 50 minutes (03:21 to
04:11), beside the release runs.

A clean clone checked out at ``v1.2`` rebuilt release 1.2's layouts with
``make layout`` (release 1.0's, then the ECOs of releases 1.1 and 1.2) in
17 minutes, and its final DEF and netlists at both levels equal
``runs/release-1.2.sha256`` (``sha256sum --check --strict``: 4 of 4 OK).
Releases 1.0 and 1.1 were not rebuilt from their tags here; release 1.2's
build passes through both.
