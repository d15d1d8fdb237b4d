place-1: first placement of both levels
=======================================

Both levels were taken through placement with ``make layout`` at commit
9a73e5d. The netlists were synthesized from the working tree on commit
d6b19d6: ``fex_group`` with 50,821 cells and 6,935 flip-flops, and
``noatak_fex`` with 30,102 cells and 6,628 flip-flops, with the partitions
as boxes. The top was placed on the partition views written from this run's
placed partition. Timing is at the slow corner with ideal clocks and
placement parasitics, 5% derate and 3% setup uncertainty, after slew repair
and setup repair. The flow ran on 6 threads and gave the same placed DEF,
byte for byte, when it was run twice.

Outline
-------

The partition is sized from its cell area at the 62% target, so its width
follows the netlist. Its 900,000 um2 of placed cells need 1,926 um where
the plan has 1,370 um. Four such partitions make the top 7,815 um long and
9.66 mm2, over the 7 mm2 ceiling. To return to the plan's outline the
partition must come down to about 605,000 um2 of placed cells, a third less.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - ``fex_group``
     - ``noatak_fex``
   * - outline (um)
     - 1,370 x 1,036 and 5,590 x 1,236
     - 1,926.24 x 1,036
     - 7,814.96 x 1,236
   * - placed cell area (um2)
     - 604,800 and 475,200
     - 902,385
     - 719,107
   * - utilization
     - 62% and at most 65% in any 500 um of the strip
     - 60.6%
     - 26% to 86% by window
   * - scan chains (flops)
     - at most 1,300
     - 6 x 1,155 to 1,156
     - 4 x 1,623 to 1,626 on ``clk_core``, 127 on ``clk_hk``
   * - WNS / TNS (ns)
     - -0.31 at most
     - -7.06 / -914
     - -15.28 / -1,427

The partition passes every check of ``make layout-check``. The top fails
the outline, the strip windows and the four ``clk_core`` chains, which hold
6,501 flip-flops where four chains take at most 5,200.

Failing paths
-------------

By unit, from ``place.units.txt`` of each level::

    u_strip2.u_splitter   u_bist                 1   -7.060
    u_strip2.u_splitter   u_strip2.u_splitter  124   -3.540
    u_bist                u_strip2.u_splitter   31   -3.110
    u_ring1.u_sram        u_ring1               46   -2.240
    port rst_n            u_strip3.u_splitter   42   -1.760   (recovery)

    u_mbist_ctrl          (top)                 17  -15.280
    u_reg_port            u_cfg_regs           650  -10.870
    u_power_seq           port test_scan_out    19   -5.740

These RTL paths are too long for the layout:

* ``u_bist`` compares the template memories' ``A_DOUT`` in the cycle of the
  read (5.43 ns clock-to-output, then a 64-bit compare and a wire to
  ``u_bist``). The compare must start from the read-data flip-flops.
* ``u_splitter`` multiplies straight out of ``read_data``. Those
  flip-flops stand along the 784 um pin row of the memory, while the
  multiplier is in the logic to the west, so the first product stage takes
  up to 1 mm of wire on top of the multiply.
* ``u_bist`` drives ``A_BIST_DIN`` of all six memories from one flip-flop
  (``u_bist.data``, 384 loads over 1 mm).
* ``rst_n`` reaches 6,935 flip-flops in the 2.5 ns that the port budget
  leaves inside the partition. The reset needs a register stage inside the
  partition, or a budget with a written reason.
* In the top, ``u_mbist_ctrl`` and the ``clk_core`` side of ``u_reg_port``
  broadcast to the far partitions and configuration banks in one cycle, up
  to 6 mm. Each broadcast needs a register stage near each group, as the
  plan asks of the merge and raw paths.

Decisions
---------

The router closes the rows of a placement region to every other cell,
whatever the region's type. A region over the hub left the rest of the
top's logic 105% of its rows (GPL-0301), so each region is now sized from
its own cells at 60% density, and the hub is held to its span by the
check instead. Metal5 straps over the partition's logic run parallel to the
Metal1 rails and stopped the grid generator (PDN-0179), so Metal5 straps
stand only over the memories, where they cross the memories' Metal4 supply
pins.

Not checked
-----------

No clock tree, hold repair, routing, congestion map or IR drop was run.
The SRAM clock advance was not applied, so every read-data path misses by
about 0.8 ns here (see place-2). The top was timed against the partition's
views from placement, which are estimates. ``signoff run --early`` passed
on the partition (SIGNOFF PARTIAL) and failed on the top, whose SDC gives
``test_scan_in[28]`` and ``test_scan_out[28]`` (the ``clk_hk`` chain)
2.5 ns where the limits ask for 40% of the ``clk_hk`` period.
