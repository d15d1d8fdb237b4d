release-1.2: release 1.2 from a clean clone
===========================================

release-1.2 is the release run of release 1.2. Commit 635d935, the last
commit that changes an input of a layout stage or of a sign-off step, was
cloned into an empty folder with an empty ``build/``, and ``make signoff``
ran there in 108 minutes: it synthesized both levels and the tops of
releases 1.0, 1.1 and 1.2, rebuilt release 1.0's layouts in
``build/start`` and checked them against route-13's checksums, ran release
1.1's ECO in ``build/release-1.1`` and checked its final DEF and netlists
against release-1.1's (``runs/release-1.1.sha256``), ran release 1.2's
metal-only ECO (eco-2), and ran the sign-off command, the project's own
checks, the mask list, flat timing (flat-7) and the hand-off views. Its
final DEF and netlists of release 1.2 equal those of the development
build, whose checksums are in ``runs/release-1.2.sha256``. The clone was
then brought forward to a78909a, the commit tagged ``v1.2``, by commits
that add the picture of the ECO, the new sign-off figures in
``runs/signoff.csv``, the checksums and the documents, and
``signoff run --release`` ran in the same clone for ``fex_group`` (14
minutes) and then for ``noatak_fex`` (30 minutes). The integration
run ci-7 ran ``.ci/run`` with an empty home on another clean clone, of
09e51d4, and passed all 13 steps in 53 minutes.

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
     - 29 of 29 steps passed, the bad inputs refused
     -

signoff-17 is the sign-off of the same layouts in the development build,
before the clone. Its figures equal release-1.2's. It was not a passing
run as a whole: the top's design check refused 13 bench runs (at most 12
are taken), after which the counter clear sweep was run after the
registers run, and its frozen check counted 55 Via1 landings as Metal1
changes, after which Metal1 left the kept layers. Both checks then passed
in a run of their own with the bench, coverage, mutants, gate-level runs
and faults.

The clone holds the locked limits as committed, but the sign-off command
finds no reference copy beside it and so reports its lock check not
applicable there, as in release-1.1. ``signoff lock`` in the development
checkout gives LOCK PASS.

.. list-table:: figures of release-1.2, against release-1.1
   :header-rows: 1

   * - figure
     - fex_group
     - noatak_fex
   * - setup, slow corner
     - +0.234 ns (+0.234)
     - +0.115 ns (+0.165)
   * - hold, fast corner
     - +0.083 ns (+0.083)
     - +0.091 ns (+0.091)
   * - frozen check: cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - frozen check: nets rerouted
     - 0
     - 158
   * - frozen check: layers kept
     - base layers, every metal and via layer
     - base layers, TopVia1, TopMetal1, TopVia2, TopMetal2
   * - masks that differ from release 1.1 (``make mask-list``)
     - none of 33 layers
     - Metal2 to Metal5 and Via1 to Via4, 8 of 38 layers
   * - power at the workload
     - 20.51 mW
     - 124.27 mW
   * - IR drop, sign-off's bar
     - 0.080%
     - 0.428%
   * - coverage of lines and branches
     - 100% and 99.6%
     - 100% and 99.6% (99.2%)
   * - mutants caught, over all and in control logic
     - 90% and 80%
     - 86.7% and 95%
   * - flat timing across both levels, every mode (flat-7)
     - setup +0.183 ns (slow, +0.185)
     - hold +0.141 ns (slow), +0.045 ns (fast) (+0.141, +0.046)

The top's setup slack fell by 50 ps on release-1.1's worst path, the scan
input ``test_scan_in[25]`` into the scan data pin of
``u_cfg_regs.bank[1].read_data[22]`` in the functional mode. One net of
its chain of strength-1 buffers, ``net126328``, was moved aside by the
detailed router for the patch's wires near the changed flops::

    release-1.1   1  101.5128    0.6453    0.7489    6.5224 ^ max_length126908/X (sg13g2_buf_1)
                  1   83.6813    0.5408    0.7524    7.2749 v rebuffer123119/Y (sg13g2_inv_1)
                                                              0.1646   slack (MET)
    release-1.2   1  107.1170    0.6807    0.7699    6.5449 ^ max_length126908/X (sg13g2_buf_1)
                  1   83.6813    0.5505    0.7794    7.3242 v rebuffer123119/Y (sg13g2_inv_1)
                                                              0.1150   slack (MET)

The paths into the seven changed registers keep at least 0.668 ns at the
slow corner (``lost_hits[1]`` from ``u_hit_merge.lost_count[1]``). The
frozen check counts as rerouted every net whose wires differ, which takes
in the neighbours that the detailed router moved; the ECO destroyed the
wires of 40 nets at the top and none in the partition.

The project's own checks, read in the run's logs: utilization, channels,
strip windows and scan chains as in release-1.1, with chain 24 of the top
through the seven scan multiplexers of the patch; scan shift through all
29 chains of both levels; the netlist simulations (reset with ``ID`` and
``REVISION`` 0x0102, power-down and power-up, BIST with fault-free
memories, with a stuck memory and with a restart); the counter clear run
on release 1.2's netlists (pass) and on release 1.1's netlists and
counters (fail, as it must); equivalence of the final netlists against
the RTL; the layout gate; the power intent; IR drop of the levels added
(VDD_AON 0.410%, VDD_SW 0.500%, VSS 0.564%); the hand-off views with their
SDC (42 of 42 figures equal); the partition views against flat timing
(5 ps setup, 11 ps hold); the block view against flat timing (5.0 ps
setup, 3.4 ps hold); the comparison of both levels' handed-over LEF with
release 1.1's (outline, pins and obstructions equal); and the mask list.
Each of these refused its bad input.

``runs/release-1.2/`` holds the step lines of ``make signoff`` and the
report lines of the sign-off command at both levels, with and without
``--release``. Both ``--release`` reports say release = true. The line of
the lock check, which names the reference folder beside a development
checkout, is left out of the excerpts.

Not checked here, as in release-1.1: metal density and fill, the kit's
extra DRC rules above 10,000 cells, capture-mode timing of scan, the power
intent in simulation, and timing with fill.
