synth-2: two strips per group, synthesis aimed at 85% of the period
====================================================================

The first synthesis (synth-1) put the partition at 50,815 cells with four
strips of 11,825 cells, against the plan's 28,000. The strip's flip-flops were
on budget (about 1,500), and its excess was arithmetic: four 12 x 16 template
multipliers, the residual line, the feature unit's sums and the
constant-fraction divider. Trimming flip-flops could not close the gap, so
``STRIPS`` was set to 2, the value in the accepted range of 2 to 4 that brings
the partition nearest 28,000 cells. The design then has 8 channels and 14
SRAMs.

The timer's report after synthesis was 0.7 ns (partition) and 0.36 ns (top)
worse than synthesis's own estimate, with adders left as slow ripple chains.
Synthesis now aims at 85% of the period with the 5% derate of sign-off, which
cost 7% of cells and met the clock at both levels by the timer's report.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells
     - flip-flops
     - area (um2)
     - worst slack (ns)
   * - ``fex_group``
     - synth-1 (four strips)
     - 50,815
     - 6,935
     - 752,918
     - -1.42
   * - ``fex_group``
     - synth-2
     - 27,813
     - 3,498
     - 404,889
     - +0.14
   * - ``noatak_fex``
     - synth-1
     - 30,789
     - 6,997
     - 553,290
     - -0.30
   * - ``noatak_fex``
     - synth-2
     - 27,611
     - 6,038
     - 487,257
     - +0.14

The top's worst path is now the capture of the hit buffer's read data at the
macro pins, whose clock advance is not modelled before the clock tree. The
top remains 1.26 times its planned cell count, almost all of it in the hub
(19,889 cells against 9,500), whose FIFOs hold whole raw blocks and search
items. Scan replacement adds about 15 um2 for each flip-flop. Nothing here is
placed, and hold is not judged at synthesis.
