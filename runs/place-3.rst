place-3: both levels with two strips per partition, from a clean checkout
=========================================================================

With ``STRIPS`` = 2 a partition holds two template memories and one ring
buffer. Both levels were built from a clean clone of commit 7c2bd21 with
``make synth`` and then each layout stage in turn, on 6 threads:
``fex_group`` has 27,816 synthesized cells and 3,498 flip-flops,
``noatak_fex`` 28,649 cells and 6,457 flip-flops. Timing is as in place-1,
with the memories clocked 0.8 ns early (place-2).

.. list-table::
   :header-rows: 1

   * - stage
     - ``fex_group`` (s)
     - ``noatak_fex`` (s)
   * - synthesis, both levels
     - 13
     -
   * - floorplan, scan swap, grid, pins
     - 3.9
     - 4.5
   * - first global placement
     - 3.2
     - 21.2
   * - stitching, placement, repair
     - 11.1
     - 28.0
   * - partition views, three corners
     - 3.2
     -
   * - placed-design check and pictures
     - 7.0
     -

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - outline (um)
     - 1,220.16 x 870
     - 4,990.64 x 1,155.9 (5.77 mm2, 4.32:1)
   * - placed cell area (um2)
     - 468,144
     - 683,575
   * - utilization
     - 58.9%
     - 30% to 73% by 500 um window of the strip
   * - scan chains (flops)
     - 6 x 583
     - 4 x 1,581 to 1,583 on ``clk_core``, 127 on ``clk_hk``
   * - WNS / TNS (ns)
     - -2.70 / -145
     - -8.06 / -248

The partition passes every check. The top fails three: the strip
reaches 73% in the window from 3,000 um, 29% of the hub's cells stand
outside its span (1,045 to 4,446 um), and four ``clk_core`` chains cannot
hold the top's 6,330 ``clk_core`` flip-flops within 1,300 each.

The partition is 870 um tall rather than the plan's 1,036 um. Its width
follows its cell area, and at 870 um the top comes to 4.32:1, inside the
4.5:1 outline's tolerance of 0.2, where 1,036 um gave 3.16:1. The top's
strip is sized for 58% with the 8% for tree and repair, so that its 500 um
windows can keep near 65%.

Failing paths
-------------

::

    u_bist                        strip[*].u_strip.u_splitter   58   -2.700
    strip[*].u_strip.u_splitter   strip[*].u_strip.u_splitter   70   -2.640
    port rst_n                    strip[*].u_strip.u_splitter   14   -0.670

    u_reg_port                    u_cfg_regs                    98   -8.060
    u_mbist_ctrl                  (top)                          8   -5.290
    port test_scan_en             (top)                          4   -3.130

* ``u_bist.data`` still drives ``A_BIST_DIN`` of all three memories from one
  flip-flop, and repair strings the net through nine small buffers.
* ``strip[*].u_strip.u_splitter.allocated`` reaches the template memory's
  ``A_ADDR`` through 3 ns of logic, which the 0.8 ns clock advance leaves
  no room for.
* ``u_reg_port.access_wdata`` reaches the configuration banks of all four
  groups, up to 4.5 mm away, in one cycle, and ``u_mbist_ctrl`` the
  partitions' BIST pins. Both need a register stage near each group.

Synthesis buffers
-----------------

The top's clamp enable left ``u_power_seq`` through a buffer tree that
synthesis had built inside the clamps, and after placement the tree ran
from the clamps of ``u_group3`` to those of ``u_group0`` and back::

    boundary[3].u_iso_clamp._024_/X    2.887
    boundary[0].u_iso_clamp._068_/X    4.570
    boundary[1].u_iso_clamp._024_/X   11.733
    boundary[3].u_iso_clamp._055_/X   17.896

The floorplan stage now removes every buffer of the netlist, and repair
builds the trees again from the placement. On the same netlists:

.. list-table::
   :header-rows: 1

   * - top
     - synthesis buffers kept
     - removed
   * - WNS / TNS (ns)
     - -12.93 / -1,814
     - -7.59 / -344
   * - worst path
     - ``u_power_seq`` to ``raw_word_data_q``
     - ``u_reg_port`` to ``u_cfg_regs``

Sign-off, early
---------------

``signoff run --early`` fails on both placed levels, on port budgets of the
SDC that the limits do not yet cover::

    fex_group   input_delay/func: rst_n: [0, 1.562] ns (max at least 3.75)
    noatak_fex  input_delay/func: test_scan_in[28]: [0, 2.5] ns (max at least 20)

The partition's SDC gives ``rst_n`` 25% of the period outside, which
``signoff/fex_group.toml`` must list as a port of its own. Chain 28 of the
top runs on ``clk_hk``, so its ports need 40% of 50 ns in the functional
modes.

``doc/figures/fex_group_placed.png`` and ``doc/figures/noatak_fex_placed.png``
were drawn from this run.

Not checked
-----------

No clock tree, hold repair, routing, congestion map or IR drop was run.
The top was timed against the partition's views from placement.
