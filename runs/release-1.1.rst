release-1.1: release 1.1 from a clean clone
===========================================

release-1.1 is the release run of release 1.1. Commit eef2fd1, the last
commit that changes an input of a layout stage, was cloned into an empty
folder with an empty ``build/``, and ``make signoff`` ran there in 92
minutes: it synthesized both levels and release 1.0's top, rebuilt release
1.0's layouts in ``build/start``, checked them against route-13's
checksums, ran the ECO (eco-1), and ran the sign-off command, the project's
own checks, flat timing (flat-6) and the hand-off views. While its first
steps ran, the clone was brought forward to 872e53d by commits that move
the LEF comparison's make rules after the hand-off rules whose folder they
name, record the new sign-off figures in ``runs/signoff.csv``, and write
the documents. None of them is read by a layout stage, so nothing was
built again. ``signoff run --release`` then ran at each level in the same
clone at 872e53d, the tagged commit, for ``fex_group`` (19 minutes) and
then for ``noatak_fex`` (28 minutes). The integration run ci-6 ran
``.ci/run`` with an empty home on another clean clone, of e57173e, at the
same time, and passed all 13 steps in 42 minutes.

.. list-table:: verdicts
   :header-rows: 1

   * - run
     - fex_group
     - noatak_fex
   * - ``make signoff``, sign-off command
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 checks, release bars
     - SIGNOFF PASS, 32 checks, release bars
   * - ``make signoff``, own steps
     - 24 of 24 steps passed, the bad inputs refused
     -

signoff-16 is the sign-off of the same layouts in the development build,
before the clone. Its figures equal release-1.1's. It was not a passing
run: the partition's run failed only its record check, whose cell area
was then renewed in ``runs/signoff.csv``, so the top's LVS could not take
the partition as clean, and the top's DRC was stopped unfinished once the
clone was running.

The clone holds the locked limits as committed, but the sign-off command
finds no reference copy beside it and so reports its lock check not
applicable there, as in release-1. ``signoff lock`` in the development
checkout gives LOCK PASS.

.. list-table:: figures of release-1.1, against release-1
   :header-rows: 1

   * - figure
     - fex_group
     - noatak_fex
   * - setup, slow corner
     - +0.234 ns (+0.235)
     - +0.165 ns (+0.191)
   * - hold, fast corner
     - +0.083 ns (+0.083)
     - +0.091 ns (+0.091)
   * - frozen check: cells added, moved, resized, removed
     - 452, 0, 0, 0
     - 964, 0, 0, 0
   * - frozen check: nets rerouted
     - 350
     - 1,659
   * - cell area
     - 498,007 um2 (492,624)
     - 620,089 um2 (609,312)
   * - power at the workload
     - 20.51 mW
     - 124.27 mW (124.26)
   * - IR drop, sign-off's bar
     - 0.080%
     - 0.428%
   * - coverage of lines and branches
     - 100% and 99.6%
     - 100% and 99.2%
   * - mutants caught, over all and in control logic
     - 90% and 80%
     - 86.7% and 95%
   * - flat timing across both levels, every mode (flat-6)
     - setup +0.185 ns (slow, +0.188)
     - hold +0.141 ns (slow), +0.046 ns (fast), as in flat-5

The top's setup slack fell by 26 ps. Its worst path is now the scan input
``test_scan_in[25]`` into ``u_cfg_regs.bank[1].read_data[22]`` in the
functional mode, a chain of ten buffers through the register block, two of
whose nets the detailed router moved aside for the patch's wires
(0.1646 ns). Release-1's worst path (0.191 ns, ``group_bist_op[1]`` into
``u_group3``) is unchanged. The frozen check counts as rerouted every net
whose wires differ, which takes in the neighbours that the detailed router
moved; the ECO destroyed the wires of 31 nets at the top and none in the
partition.

The project's own checks, read in the run's logs: utilization 63.0%,
channels 20 um, strip windows at most 58.4%, scan chains 6 x 600 in each
partition and 1,244 to 1,246 and 127 at the top, with the spare flops
listed apart; scan shift through all 29 chains of both levels; the netlist
simulations (reset with ``ID`` and ``REVISION``, power-down and power-up,
BIST with fault-free memories, with a stuck memory and with a restart);
equivalence of the final netlists against the RTL; the layout gate; the
power intent; IR drop of the levels added (VDD_AON 0.410%, VDD_SW 0.500%,
VSS 0.564%); the hand-off views with their SDC (42 of 42 figures equal);
the partition views against flat timing (5 ps setup, 11 ps hold); the
block view against flat timing (5.0 ps setup, 3.3 ps hold); and the
comparison of both levels' handed-over LEF with release 1.0's (outline
and pins equal, obstructions equal). Each of these refused its bad input.

``runs/release-1.1/`` holds the step lines of ``make signoff`` and the
report lines of the sign-off command at both levels, with and without
``--release``. Both ``--release`` reports say release = true. The line of the lock check, which names the reference
folder beside a development checkout, is left out of the excerpts.

Not checked here, as in release-1: metal density and fill, the kit's
extra DRC rules above 10,000 cells, capture-mode timing of scan, the power
intent in simulation, and timing with fill.
