signoff-23: repair of release 2.0, make signoff from a clean clone
==================================================================

signoff-23 is ``make signoff`` in a clean clone of 5977fe0, on 15 cores
with the layout at four threads. It rebuilt both levels from an empty
build, signed off each level and ran every project step, 32 of 32 steps
passing in 54 minutes. The same clone then ran ``signoff run --release`` at both levels.
The report lines of each run are in ``runs/signoff-23/``. The commands
were::

    git clone <main> rel24 && cd rel24
    make signoff
    signoff run signoff/fex_group.toml --release -j 5 --out build/signoff/release-fex_group
    signoff run signoff/noatak_fex.toml --release -j 6 --out build/signoff/release-noatak_fex

Faults and their mends
----------------------

Release 2.0 had two faults at its ports. A template write performed in
RELEASE hung the register port: the group answered with its one-cycle
``tpl_ack`` while the clamps were engaged, the clamp removed it, and
``tpl_req`` stayed high. BIST entered during a search or a raw read passed
stale SRAM reads as valid, because every SRAM's BIST enable came straight
from ``test_mbist`` while the users of the read data judged their reads by
a later copy. The top's crossing configuration had waived ``test_mbist``
as static, which hid that fan-out.

The mends (bf8deef, 8674781, af48506): the flop above each group passes
``tpl_req`` only while a ``clk_core`` copy of the clamp state shows the
clamps released; ``test_mbist`` reaches only ``mbist_ctrl``'s synchronizer,
whose output is the hit buffer's BIST enable and, through one stage above
the groups and a flop at each group's ``bist_en`` pin, every group
memory's; the raw port fails a word and a strip drops a template read
while that flop is set. The crossing check now lists ``test_mbist`` and
the clamp state as synchronizer crossings, and the resets as ``reset`` in
every mode but ``shift``.

Each fault has a patch in ``tests/faults`` and a test that fails on it and
passes on the mend:

.. list-table::
   :header-rows: 1

   * - patch
     - test
     - first failure on the fault
   * - ``tpl_release_hang``
     - bench-extra run ``tpl_release``
     - ``TPL_DATA_HIGH raised at edge 5 ... no reg_ack for write of 005 within 14 clk_hk edges``
   * - ``bist_hit_read``
     - bench-extra run ``bist_hits``
     - ``BIST from a + 9, frame of T 2139: records 1 and 2 are one hit (channel 1, time 214e)``
   * - ``bist_raw_word``
     - bench-extra run ``bist_raw``; unit-group
     - ``ring buffer 0 word 4 (time 0105) holds 3002 and 3514 where the ADC drove 3009 and 3521``; 32 checks of ``raw bist_en``
   * - ``bist_template_read``
     - unit-strip, runs ``+bist``
     - 22 of 23 runs, for example ``pileup+bist cycle 144: hit 0 ..., reference 1 ...``

Before the clean run
--------------------

The development checkout laid out both levels three times:

- The first partition layout stopped in the spare placement: the rows
  between the ring memory and the north edge were full of the pins' input
  registers and hold buffers, and the farthest cells stood 172 to 203 um
  from a spare. A partial placement blockage of 60% over those rows
  (3733c7d) gave 157.8 um for the flops (bound 175) and at most 148.3 um
  for the rest.
- The top's sign-off read -0.334 ns on a ``cfg_regs`` bank read path. Its
  select net had grown from 0.152 to 0.237 pF in the timing ECO's
  incremental route, which moves nets round the congested hit merge, and
  the ECO judged its work on the extraction from before. The ECO now runs
  up to three rounds, each on a new extraction (d4568db): round 2 mended
  it and round 3 found +0.054 ns.
- The crossing check failed on ``test_mbist``, which case analysis held
  in every searched mode, so the check found no crossing for its row. The
  top's ``func`` mode leaves it free (af48506).
- The partition's exception check found two exceptions on ``test_mode``
  and ``test_scan_en`` that matched no path once the ``bist`` mode held
  them too, and a case analysis with too short a reason; the ``bist`` mode
  holds ``bist_en`` alone again.
- The top's strip, sized from the synthesized area, grew by a row (die
  6,579,020 um2 against release 1.2's 6,558,318). The top now holds release
  1.2's die height (306a7bb), and its timing ECO closed in two rounds.

Verdicts
--------

``fex_group``: SIGNOFF PASS, 29 checks passed. ``noatak_fex``: SIGNOFF
PASS, 31 checks passed::

    PASS  crossings    19 of 19 items passed, 103 s
            note: listed with a reason, and not verified: other/rst_core_n, static/test_mode
    PASS  slack        93 of 93 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS noatak_fex: 31 passed; not applicable: lock, frozen, rebuilt

The lock check is not applicable in a clean clone, which holds no lock to
compare, and its lines are left out of the excerpts; ``signoff lock``
passed in the development checkout. The release runs:

``fex_group``: SIGNOFF PASS, 29 checks passed. ``noatak_fex``: SIGNOFF
FAIL on the mutant score alone, as in signoff-22::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL noatak_fex (not signed off): 30 passed; failed: mutants

A release run counts the locked testbench alone. The locked testbench
cannot change, so this bar stays out of reach.

CI
--

ci-11 ran ``.ci/run`` with an empty HOME in a clean clone of 7614d2e:
13 of 13 steps passed in 34 minutes. ``ci-units`` now runs
``unit-faults-bad`` and the second bench's seven patches in both
simulators.

Figures
-------

From the reports (``runs/signoff.csv``), flat timing and ``make ir-check``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - setup, slow corner
     - +0.372 ns
     - +0.256 ns
   * - hold, fast corner
     - +0.059 ns
     - +0.113 ns
   * - power while running
     - 52.33 mW
     - 245.28 mW (block)
   * - IR drop at the running power
     - 0.265%
     - VSS 1.043%, VDD_SW 0.528%, VDD_AON 0.297%
   * - cell area
     - 494,368 um2 (62.5% utilization)
     - 660,723 um2
   * - global-route overflow
     - 324 tracks
     - 18 tracks

Flat timing of both levels: setup +0.256 ns (slow), hold +0.070 ns (fast).
IR with the levels added at 1.25 times the running power: VSS 1.348%,
VDD_SW 1.023%, VDD_AON 0.412% against 2%. The top's cell area grew from
signoff-22's 624,584 um2, mostly by buffers of the routed repair and the
timing ECO (204 cells in its first round).

Not run or not met
------------------

- The release run counts the locked testbench alone, and fails the top's
  mutant score at 83.3% (25 of 30), as in signoff-22.
- Standby and whole-run power were not measured again on these layouts.
- Global routing ends with overflow (324 tracks in the partition, 18 at
  the top), which the detailed router clears; the partition's rise from
  84 tracks has not been traced.
