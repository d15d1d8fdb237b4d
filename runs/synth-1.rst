synth-1: first synthesis of both levels
=======================================

Both levels were synthesized at the slow corner (1.08 V, 125 C) with
``make synth`` and counted with ``scripts/cell_report.py``. The RTL was the
working tree on top of commit bf7b2a4, in which the strip, the partition's
units and the hub bodies were not yet committed. The figures therefore
describe that state of the RTL and will move once it lands. The partition
was synthesized with its strips, and the top with ``fex_group`` as a black
box.

Result
------

Both levels are over the plan's cell budgets. The partition is more than
twice its budget, almost all of it in the strips.

.. list-table::
   :header-rows: 1

   * - level or unit
     - cells
     - budget
     - flip-flops
     - standard-cell area (um2)
   * - ``fex_group``
     - 62,539
     - 28,000
     - 7,121
     - 875,775
   * - ``fex_strip`` (each of 4)
     - 14,740
     - 6,000
     - 1,553
     - 201,760
   * - ring buffers, merge, BIST, raw port and glue
     - 3,579
     - 4,000
     - 909
     - 68,735
   * - ``noatak_fex`` (groups as boxes)
     - 30,789
     - 22,000
     - 6,997
     - 553,290
   * - hub (merge, hit buffer, trigger matcher, raw collection, framer)
     - 20,152
     - 9,500
     -
     -
   * - configuration registers
     - 7,602
     - 7,000
     -
     -

Inside each strip the feature unit holds 7,843 cells and the pulse splitter
5,245. The baseline tracker, pole-zero filter and peak finder hold 591, 462
and 436. The area per cell is 14.0 um2 in the partition and 18.0 um2 in the
top, under the planned 20 um2, so the partition's area (875,775 um2 of
cells) is 1.56 times the planned 560,000 um2 rather than 2.2 times.

Timing
------

The partition misses the clock by 3.75 ns by the synthesis estimate (worst
slack -4.19 ns at ideal clocks, TNS -5,060 ns). Two kinds of path set it::

    u_strip0/u_baseline/baseline[1] -> u_strip0/u_baseline/baseline[18]   10.12 ns arrival
    cfg_strip[8] -> u_strip0/u_feature/record_sum[2][23]                 port at 3.75 ns

The baseline update is a ripple of about 40 gates where the plan allows one
subtraction and one addition in the cycle. The configuration bus enters
arithmetic without a register, while the partition's port budget leaves it
40% of the period. Either the strip registers ``cfg`` at its input, or the
configuration is declared static with a written reason. The top misses by
0.30 ns (``u_hit_buffer/tail`` to ``u_trigger_matcher/in_flight``).

Size of the partition
---------------------

Measured per unit, the partition scales as 14,740 cells a strip, 165 a ring
buffer and about 3,250 for the rest. ``STRIPS`` = 2 gives about 32,900
cells, 3 about 47,800 and 4 the measured 62,539, so 2 lies nearest 28,000.
This estimate could not be checked by synthesis, because ``fex_group``
instantiates four strips by name and does not follow ``STRIPS``.

Not checked
-----------

No layout was run, so utilization, hold and the clock tree are not known.
The counts include the registers that the keep policy holds (about 5% of
cells). Cells are counted with buffers and ties.
