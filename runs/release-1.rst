release-1: release 1.0 from a clean clone of 17a913a
====================================================

release-1 is the release run of commit 17a913a, tagged ``v1.0``. The
commit was cloned into an empty folder with an empty ``build/``, and
``make signoff`` ran there in 72 minutes, followed by ``signoff run
--release`` at each level, the two levels side by side (21 minutes for
``fex_group``, 27 for ``noatak_fex``). The integration run ci-4 ran ``.ci/run`` with an empty home on
another clean clone of the same commit at the same time, and passed all
13 steps in 35 minutes.

.. list-table:: verdicts
   :header-rows: 1

   * - run
     - fex_group
     - noatak_fex
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 29 checks, release bars
     - SIGNOFF PASS, 30 checks, release bars
   * - ``make signoff``, own steps
     - 22 of 22 steps passed, the bad inputs refused
     -

The clone holds the locked limits as committed, but the sign-off command
finds no reference copy beside it and so reports its lock check not
applicable there. It passes in the development checkout (``signoff
lock``, LOCK PASS at 17a913a). That is one check fewer than in signoff-15
at each level.

Every figure of the sign-off command's reports equals signoff-15's, and
so the README's figures, except the bench's simulation time. The layouts
came out equal to route-13: overflow 54 and 28 tracks, DRC clean, flow
slack +0.398/+0.104 ns and +0.507/+0.118 ns.

.. list-table:: figures of release-1
   :header-rows: 1

   * - figure
     - fex_group
     - noatak_fex
   * - setup, slow corner
     - +0.235 ns
     - +0.191 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.091 ns
   * - die area
     - 1,341.6 x 792 um, 1,062,547 um2
     - 5,476.4 x 1,197.56 um, 6,558,318 um2
   * - power at the workload
     - 20.51 mW
     - 124.26 mW
   * - IR drop, sign-off's bar
     - 0.080%
     - 0.428%
   * - flat timing across both levels, every mode (flat-5)
     - setup +0.188 ns (slow)
     - hold +0.141 ns (slow), +0.046 ns (fast)

The final-netlist simulations of the release are those of ``make
signoff``'s own steps: reset of each level, the power-down and power-up
run with the partition outputs forced unknown, the memory BIST with
fault-free memories, with a faulty one and with a restart, and the scan
shift through every chain of both levels (29 top chains, 6 in each
partition). All passed, and each check refused its bad input. The memory
BIST restart case on the netlists (``make netsim-bist-restart``) was
written after the tag, at commit 2039726, and run on the release's final
netlists, whose checksums equal route-13's: it passed, left 1,924 cycles
after ``test_mbist`` rose and entered again one cycle later, and under a
stuck template memory it failed naming that memory. The restart over
every cycle of one March element of each memory kind is swept by the
top-level testbench on the RTL (``+test=bist_restart_sweep``), not on the
netlists.

The release run's own checks, read in its logs: placed-design checks
(utilization 62.3%, channels 20 um, strip windows at most 58.0%, chains),
flow check, equivalence of both levels, flat timing, the partition views
within 5 ps (setup) and 11 ps (hold) of flat timing, the block view within
5.0 and 3.4 ps, the handed-over SDC equal in 42 of 42 figures, the power
intent, and the IR drop of the levels added (VDD_AON 0.410%, VDD_SW
0.500%, VSS 0.564%).

Left open: global routing overflow of 54 and 28 tracks, which the detailed
router clears.

The integration run ci-5, on a clean clone of a6b5b22 with the netlist
bench's restart case and the release records, passed all 13 steps in 34
minutes, the restart case and its bad input included.

``runs/release-1/`` holds the report lines of both ``--release`` runs and
the step lines of ``make signoff``, copied from their output with the
build folder's path shortened to ``build``.
