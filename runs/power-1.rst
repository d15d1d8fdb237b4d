power-1: power of release 1.2 by level, unit and class
======================================================

power-1 splits the power of release 1.2's sign-off run by level, by RTL unit
and by class, at the workload and in standby. The workload figures come
from the sign-off's own inputs at each level: the layout
(``layout/final.odb``), the typical corner ``typ_1p20V_25C`` with its SPEF,
``power/ports.sdc`` and the activity of the gate-level run of bench test
``workload``, seed 1. Nothing of the workload was simulated again. The
standby figures come from a netlist simulation of the top alone, made for
this study, and the running figures from a netlist simulation of the
workload (section Power while running). The study was made on the final
layouts of release 1.2 in the development build, whose final DEF and
netlists equal ``runs/release-1.2.sha256``, and on the sign-off run of
that build. The commands were::

    make power-study
    make power-study-bad
    make power-window
    make power-window-bad
    make power-window-ir
    make power-banks
    make power-banks-bad
    make power-savings
    make power-savings-bad

``make power-study`` ran in 4 minutes 57 seconds and wrote everything into
``build/power/study``. ``make power-study-bad`` ran in 62 seconds.

Power engine
------------

The router's own power engine was tried first, with the same layout,
libraries, SPEF and activity. It gave the partition 16.2 mW against the
sign-off's 20.51 mW. Switching, leakage and the SRAMs agreed, but every
register had half the internal power, for example 3.41 uW against 6.88 uW
for ``ring[0].u_ring.bist_rdata[10]$_DFF_P_``. The router also cannot read
the sign-off's database, whose schema is older than its own. OpenROAD
therefore computes every figure of this study, as the sign-off's power step
does, and reproduces the sign-off's instance table exactly.

The sign-off's activity annotation gives each pin and port a density in
transitions per second and a duty. ``scripts/power_split.py activity``
turns it into a table, and ``flow/power_split.tcl`` sets each pin with
``set_power_activity`` after converting the density to transitions per ns.
Every annotation line found its pin, and no pin kept a propagated
activity.

Method
------

.. list-table:: classes
   :header-rows: 1

   * - class
     - instances
     - power booked
   * - clock tree
     - every buffer, inverter and clock gate met walking back from each
       register, SRAM or partition clock pin to a clock port
     - internal, leakage, and the switching of their nets less the registers'
       clock pin share
   * - registers, clock
     - registers (cells with a register clock pin in the Liberty)
     - internal power with data held, and the registers' clock pin share of
       the clock nets' switching
   * - registers, data
     - registers
     - internal power less the held figure, the switching of their outputs,
       their leakage
   * - combinational logic
     - every other cell, data buffers and clock gates off the clock paths
       included
     - internal, switching, leakage
   * - SRAMs
     - ``RM_IHPSG13_*``
     - internal, switching, leakage
   * - partitions
     - ``fex_group`` at the top
     - the partition's split, once for each copy
   * - fill, decap, antenna and tie cells
     - ``sg13g2_fill*``, ``decap*``, ``antenna*``, ``tie*``
     - internal, switching, leakage

OpenSTA books a net's switching power, wire and pin capacitance alike, to
the cell that drives it. For each net driven by a clock tree cell the split
takes the sum of the Liberty capacitance of the register clock pins on it,
divides by the net's total capacitance as the SPEF gives it, and moves that
share of the driver's switching power to the registers' clock class. The
wire, the clock tree's own input pins and the SRAM and partition clock pins
stay with the clock tree. The nets from the clock ports to the first buffer
are booked to no instance, in the sign-off's figure as here.

The registers' clock part is measured by a second OpenSTA computation in
the same session. Every input of every register except the clock pin, and
every output, is set to zero density at its annotated duty, and the power of
the registers is computed again. What remains is the internal power that the
clock alone causes with the data held. The data part is the first figure
less this one. The state-dependent tables of the Liberty make the held
figure slightly higher than the full one for 267 registers of the partition
and 1,067 of the top, by 0.0001 and 0.0007 mW in all, which is left as it
is.

Units follow the instance names, which keep the RTL hierarchy, such as
``strip[0].u_strip.u_splitter`` for the cells of that splitter. Registers
named at a level's root, such as ``hit_data_q[3]$_DFF_P_``, form the unit
``(own)``, and each partition copy at the top is the unit of its instance
name. The rest is attributed in this order:

#. A clock tree cell is split among the units of the clock pins that it
   feeds, through the rest of the tree, in proportion to their count.
#. Any other cell with outputs, such as ``_12345_``, ``max_length*``,
   ``load_slew*``, ``rebuffer*`` and ``output*``, is split among the units of
   the named cells that it drives, through unnamed cells, in proportion to
   their count. A cell that drives no named cell, such as an output buffer,
   takes the units of the named cells that drive it.
#. An antenna cell takes the units of the driver of its net.
#. Spare cells with their ties, fill and decap cells take the split of the
   nearest traced cell in their own row, or in the nearest row that has
   one.

No instance ended as unattributed at any level.

Results at the workload
-----------------------

.. list-table:: the partition ``fex_group``, workload (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 1.9378
     - 1.6733
     - 0.0003
     - 3.6113
   * - registers, clock
     - 8.6455
     - 0.9136
     - 0.0000
     - 9.5591
   * - registers, data
     - 0.6535
     - 0.2233
     - 0.0024
     - 0.8792
   * - combinational logic
     - 0.3345
     - 0.6814
     - 0.0033
     - 1.0192
   * - SRAMs
     - 5.4423
     - 0.0013
     - 0.0003
     - 5.4439
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - total
     - 17.0136
     - 3.4929
     - 0.0063
     - 20.5129

.. list-table:: the top's own cells, workload (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 5.5682
     - 4.2353
     - 0.0004
     - 9.8039
   * - registers, clock
     - 28.1631
     - 2.9262
     - 0.0000
     - 31.0893
   * - registers, data
     - 0.2833
     - 0.0757
     - 0.0035
     - 0.3625
   * - combinational logic
     - 0.1807
     - 0.6887
     - 0.0040
     - 0.8735
   * - SRAMs
     - 0.0868
     - 0.0013
     - 0.0003
     - 0.0885
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0004
     - 0.0004
   * - total
     - 34.2821
     - 7.9272
     - 0.0086
     - 42.2180

.. list-table:: the block in all, the top's cells and four partitions, workload (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - total
   * - clock tree
     - 13.3194
     - 10.9283
     - 0.0015
     - 24.2492
   * - registers, clock
     - 62.7452
     - 6.5806
     - 0.0000
     - 69.3258
   * - registers, data
     - 2.8971
     - 0.9690
     - 0.0133
     - 3.8794
   * - combinational logic
     - 1.5188
     - 3.4143
     - 0.0173
     - 4.9503
   * - SRAMs
     - 21.8561
     - 0.0067
     - 0.0014
     - 21.8642
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0006
     - 0.0006
   * - total
     - 102.3367
     - 21.8988
     - 0.0340
     - 124.2695

The clock causes 75% of the block's power, 93.6 of 124.3 mW: the tree, the
registers' clock pins and the internal power that each clock edge costs a
register whose data stays. The registers' data adds 3.9 mW and the logic
5.0 mW. The ring buffer SRAM of each partition takes 5.37 mW.

The units below are the largest of each level. The column "clock" holds
the clock tree and the registers' clock class, "other" the partitions at
the top. At the top each ``u_groupN`` holds the partition's 20.5129 mW
and the top's cells that drive its pins.

.. list-table:: largest units of the partition, workload (mW)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - SRAM
     - total
   * - ``ring[0].u_ring.u_sram``
     - 0.0083
     - 0.0000
     - 0.0484
     - 5.3669
     - 5.4236
   * - ``u_hit_merge``
     - 2.7798
     - 0.0084
     - 0.0067
     - 0
     - 2.7949
   * - ``strip[1].u_strip.u_splitter``
     - 1.4757
     - 0.2121
     - 0.2293
     - 0
     - 1.9171
   * - ``strip[0].u_strip.u_splitter``
     - 1.4220
     - 0.2111
     - 0.2262
     - 0
     - 1.8593
   * - ``(own)``
     - 1.1504
     - 0.0368
     - 0.0211
     - 0
     - 1.2083
   * - ``u_raw_port``
     - 0.8610
     - 0.0359
     - 0.0161
     - 0
     - 0.9130
   * - ``strip[1].u_strip``
     - 0.8284
     - 0.0307
     - 0.0193
     - 0
     - 0.8784
   * - ``strip[0].u_strip``
     - 0.8136
     - 0.0298
     - 0.0170
     - 0
     - 0.8603
   * - ``ring[0].u_ring``
     - 0.6997
     - 0.0006
     - 0.0000
     - 0
     - 0.7003
   * - ``strip[0].u_strip.u_feature``
     - 0.4390
     - 0.0524
     - 0.0396
     - 0
     - 0.5310

.. list-table:: largest units of the top, workload (mW)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - other
     - total
   * - ``u_group0`` to ``u_group3``
     - 0.0126 to 0.0187
     - 0
     - 0.0145 to 0.0973
     - 20.5129
     - 20.5399 to 20.6289
   * - ``u_trigger_matcher``
     - 9.8347
     - 0.0711
     - 0.1354
     - 0
     - 10.0412
   * - ``u_hit_merge``
     - 7.0367
     - 0.0478
     - 0.1228
     - 0
     - 7.2073
   * - ``u_hit_buffer``
     - 6.3016
     - 0.1258
     - 0.1462
     - 0
     - 6.5736
   * - ``u_raw_collect``
     - 6.2970
     - 0.0288
     - 0.0552
     - 0
     - 6.3810
   * - ``(own)``
     - 4.1979
     - 0.0147
     - 0.0058
     - 0
     - 4.2186
   * - ``u_cfg_regs``
     - 1.8150
     - 0.0045
     - 0.0511
     - 0.0001
     - 1.8707

``u_cfg_regs`` with its banks takes 3.97 mW, ``u_readout_framer`` 1.09 mW
and ``u_reg_port`` 0.88 mW.

Comparison with the sign-off
----------------------------

Each level's split adds up to the sign-off's instance table, instance by
instance, and to every power figure of its report::

    sign-off comparison of fex_group
      instance table: 20.5129 mW, largest difference of one instance 0.000000 mW
      clock          split     4.5249 mW  sign-off     4.5249 mW
      sequential     split     9.5247 mW  sign-off     9.5247 mW
      combinational  split     1.0192 mW  sign-off     1.0192 mW
      macro          split     5.4439 mW  sign-off     5.4439 mW
    PASS  fex_group split 20.5129 mW, sign-off 20.5129 mW, +0.000% (limit 1.0%)
    sign-off comparison of noatak_fex
      instance table: 42.2180 mW, largest difference of one instance 0.000000 mW
      clock          split    12.7301 mW  sign-off    12.7301 mW
      sequential     split    28.5256 mW  sign-off    28.5256 mW
      combinational  split     0.8739 mW  sign-off     0.8739 mW
      macro          split    82.1399 mW  sign-off    82.1399 mW
    PASS  noatak_fex split 124.2695 mW, sign-off 124.2695 mW, +0.000% (limit 1.0%)

The sign-off's clock figure equals this split's clock tree plus the
registers' clock pin share of the switching, and its sequential figure the
registers' internal power in both classes with their data switching.

``make power-study-bad`` sees the split refuse a copy of the partition's
instance table cut to 29,999 instances, and a report whose partition figure
is 21.0 mW, 2.4% above the split::

    FAIL  build/power/study/bad/short/fex_group/power/instances.tsv: 26158 instances of the layout missing and 0 unknown, the table is incomplete or of another layout
    FAIL  fex_group split 20.5129 mW, sign-off 21.0000 mW, -2.320% (limit 1.0%)

Standby
-------

Standby is the top alone with VDD_SW off, as the block idles between runs.
The mode ``standby`` of "Noatak-FEX specification", section Constraints by
mode, runs both clocks, and the top keeps its configuration, counters and
link. The bench ``standby_tb``, written by
``scripts/power_split.py bench`` into ``build/power/study/standby``, holds
both resets for four ``clk_hk`` edges, releases them, reads ``PWR_STATUS``
and requires 0x30 (sequencer in OFF, clamps engaged, group reset
requested), waits 10 us and records every net of the top's routed netlist
for 100 us, from 10,582 to 110,582 ns, with ``clk_core`` at 6.25 ns and
``clk_hk`` at 50 ns. The inputs stay idle: ADC samples at 200, no trigger,
the link ready, no register access. Each partition is a module of its ports
whose outputs are unknown and never change. ``scripts/power_split.py vcd``
counts the 0-1 transitions and the time at 1 of each net in the window, and
``flow/power_split.tcl`` sets that activity on every pin of the net. The
448 pins left without activity are the unconnected outputs of spare cells,
whose inputs are tied, and their cells draw no dynamic power.

The partitions are taken to draw nothing, since VDD_SW is cut at the
off-chip switch.

.. list-table:: the top, standby against workload (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - standby total
     - workload total
   * - clock tree
     - 5.5673
     - 4.2326
     - 0.0004
     - 9.8003
     - 9.8039
   * - registers, clock
     - 29.1686
     - 2.9249
     - 0.0000
     - 32.0936
     - 31.0893
   * - registers, data
     - 0.0631
     - 0.0124
     - 0.0034
     - 0.0790
     - 0.3625
   * - combinational logic
     - 0.0798
     - 0.3619
     - 0.0041
     - 0.4458
     - 0.8735
   * - SRAMs
     - 0.0000
     - 0.0000
     - 0.0003
     - 0.0003
     - 0.0885
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 82.0515
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0004
     - 0.0004
     - 0.0004
   * - total
     - 34.8788
     - 7.5319
     - 0.0086
     - 42.4193
     - 124.2695

.. list-table:: largest units of the top in standby (mW)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - total
   * - ``u_trigger_matcher``
     - 10.0992
     - 0.0024
     - 0.0256
     - 10.1272
   * - ``u_hit_merge``
     - 7.2404
     - 0.0005
     - 0.0861
     - 7.3271
   * - ``u_hit_buffer``
     - 6.4917
     - 0.0482
     - 0.0821
     - 6.6221
   * - ``u_raw_collect``
     - 6.4902
     - 0.0061
     - 0.0285
     - 6.5248
   * - ``(own)``
     - 4.2648
     - 0.0003
     - 0.0001
     - 4.2653
   * - ``u_cfg_regs``
     - 1.8126
     - 0.0002
     - 0.0008
     - 1.8137
   * - ``u_readout_framer``
     - 1.0292
     - 0.0001
     - 0.0002
     - 1.0294
   * - ``u_reg_port``
     - 0.8922
     - 0.0001
     - 0.0002
     - 0.8925
   * - ``u_mbist_ctrl``
     - 0.6919
     - 0.0000
     - 0.0000
     - 0.6920
   * - ``u_cfg_regs.bank[3]``
     - 0.4197
     - 0.0000
     - 0.0000
     - 0.4197

In standby the top draws 42.42 mW, as much as at the workload, and 98.8% of
it is clock: 9.80 mW in the tree and 32.09 mW in the registers' clock
class. Only the configuration banks have clock gates at the top, so the
trigger matcher, hit merge, hit buffer and raw collector, 30.6 mW together,
are clocked while idle. The top also keeps clocking and driving the
partitions' inputs, the time stamp among them: its cells attributed to
``u_group0`` to ``u_group3`` draw 0.27 mW in standby.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition power, both computations
     - 47 s
   * - top power, both computations
     - 71 s
   * - standby bench, 110 us of netlist simulation
     - 30 s
   * - standby activity from the 98 MB dump, and power
     - 148 s
   * - each split
     - 5 to 18 s

Estimated or not checked
------------------------

The partition's activity comes from its own sign-off run, which lasted
622,721.875 ns, while the top's lasted 701,871.875 ns. Each copy of the
partition carries that run's figure, as in the sign-off's total, so no
difference between ``u_group0`` and ``u_group3`` is seen.

The standby window starts from reset with the configuration at its reset
values, not the one that a run leaves, and 100 us sees only the low bits of
the time stamp count. The clamps' AND gates take inputs from an unpowered
domain, and any current through them is not modelled. The partitions draw
nothing by assumption. Standby was not run at another corner, and no second
tool checked its figures. The held-data method was not compared with a
computation from the Liberty tables by hand.

Power while running
-------------------

In the sign-off's workload run the bit ``run`` of ``CTRL`` is set in 11,199
of the 112,298 ``clk_core`` cycles. The rest is bring-up, register writes
and template loads. The sign-off's 124.27 mW, and the IR check at 1.25 times
it, is therefore an average in which the running part weighs 10%, while the
requirement asks for static IR at 1.25 times the peak workload's power. This
section measures the power while ``run`` is set. The commands were::

    make power-window
    make power-window-bad

``make power-window`` ran in 9 minutes 49 seconds and wrote everything into
``build/power/window``. ``make power-window-bad`` ran in 1 second.

The activity comes from a new gate-level run of bench test ``workload``,
seed 1, ``clk_core`` at 6.25 ns, on release 1.2's routed netlists
(``build/layout/noatak_fex/final.v`` with ``build/layout/fex_group/final.v``)
with the kit's cell models, four states and no timing. A monitor module,
written by ``scripts/power_window.py monitor`` and bound into ``noatak_fex``,
watches the output of ``u_cfg_regs.run$_DFFE_PP0P_`` (net ``_2126_``),
prints each rise and fall with the count of ``clk_core`` edges, and dumps
the nets of the top and of ``u_group0`` from the first rise on. The bench
passed, and ``run`` rose once and stayed set to the bench's end::

    RUN RISE 631865.625 ns cycle 101099
    FIGURE hit_records_per_kcycle 347
    BENCH PASS
    RUN END 701865.625 ns cycle 112298

The window is the whole of that interval, 70.000 us and 11,199 cycles, and
the dump holds 476 MB. Triggers come at a steady three or four per 5 us up
to 65 us into the window, and the last 5 us drain the link with none.
``scripts/power_window.py vcd`` checks the window and that the dump reaches
its end, then counts each net's transitions and time at 1 with the standby
conversion of ``scripts/power_split.py``. The partition's unused input
``raw_req_ring`` reaches no pin and has no net in the layout, so it keeps
its port activity alone. ``flow/power_split.tcl`` then computes the power
on each level's sign-off inputs as in the rest of this study, the layout,
``typ_1p20V_25C`` with its SPEF, and ``power/ports.sdc``. Every activity
line found its object. The pins left without activity, 226 in the
partition and 448 at the top, are all on spare cells. ``u_group0`` stands
for all four partitions.

.. list-table:: the partition ``fex_group`` while running (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - running
     - whole run
   * - clock tree
     - 2.8563
     - 4.3947
     - 0.0003
     - 7.2512
     - 3.6113
   * - registers, clock
     - 21.3033
     - 2.4701
     - 0.0000
     - 23.7734
     - 9.5591
   * - registers, data
     - 4.4121
     - 1.7890
     - 0.0026
     - 6.2036
     - 0.8792
   * - combinational logic
     - 2.7620
     - 5.6331
     - 0.0033
     - 8.3984
     - 1.0192
   * - SRAMs
     - 10.6986
     - 0.0119
     - 0.0003
     - 10.7108
     - 5.4439
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
     - 0.0000
   * - total
     - 42.0323
     - 14.2988
     - 0.0064
     - 56.3375
     - 20.5129

.. list-table:: the top's own cells while running (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - running
     - whole run
   * - clock tree
     - 5.5673
     - 4.2326
     - 0.0004
     - 9.8003
     - 9.8039
   * - registers, clock
     - 25.0648
     - 2.9249
     - 0.0000
     - 27.9898
     - 31.0893
   * - registers, data
     - 1.7970
     - 0.5574
     - 0.0036
     - 2.3580
     - 0.3625
   * - combinational logic
     - 0.8528
     - 2.8933
     - 0.0041
     - 3.7501
     - 0.8735
   * - SRAMs
     - 5.5494
     - 0.0134
     - 0.0003
     - 5.5630
     - 0.0885
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0004
     - 0.0004
     - 0.0004
   * - total
     - 38.8313
     - 10.6216
     - 0.0088
     - 49.4617
     - 42.2180

.. list-table:: the block in all while running, the top's cells and four partitions (mW)
   :header-rows: 1

   * - class
     - internal
     - switching
     - leakage
     - running
     - whole run
   * - clock tree
     - 16.9925
     - 21.8114
     - 0.0014
     - 38.8053
     - 24.2492
   * - registers, clock
     - 110.2782
     - 12.8053
     - 0.0000
     - 123.0835
     - 69.3258
   * - registers, data
     - 19.4453
     - 7.7134
     - 0.0138
     - 27.1725
     - 3.8794
   * - combinational logic
     - 11.9006
     - 25.4258
     - 0.0174
     - 37.3438
     - 4.9503
   * - SRAMs
     - 48.3438
     - 0.0610
     - 0.0014
     - 48.4062
     - 21.8642
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0006
     - 0.0006
     - 0.0006
   * - total
     - 206.9604
     - 67.8169
     - 0.0346
     - 274.8118
     - 124.2695

While running, the partition draws 56.34 mW, 2.75 times its whole-run
figure, and the block 274.81 mW, 2.21 times. Each strip's gated clock, from
``u_pulse_gate``, toggles in 11.6% of the whole run's ``clk_core`` cycles in
the sign-off's activity, about the share of the run window, and runs
throughout the window. The partition's registers' clock class thus grows
from 9.56 to 23.77 mW and its clock tree from 3.61 to 7.25 mW. The template
memories draw 2.62 mW each while running, against 0.04 mW over the whole
run, and the hit buffer's two SRAMs at the top 5.56 mW together, against
0.09 mW. The top's clock tree is the same in both, 9.80 mW, since nothing
at the top is gated by ``run``.

.. list-table:: largest units of the partition while running (mW)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - SRAM
     - total
   * - ``strip[1].u_strip.u_splitter``
     - 5.6951
     - 1.7189
     - 2.0275
     - 0
     - 9.4415
   * - ``strip[0].u_strip.u_splitter``
     - 5.6386
     - 1.7099
     - 2.0026
     - 0
     - 9.3510
   * - ``ring[0].u_ring.u_sram``
     - 0.0083
     - 0.0000
     - 0.1512
     - 5.4661
     - 5.6256
   * - ``strip[0].u_strip.u_feature``
     - 3.2843
     - 0.3070
     - 0.2735
     - 0
     - 3.8648
   * - ``strip[1].u_strip.u_feature``
     - 3.2053
     - 0.2661
     - 0.2712
     - 0
     - 3.7426
   * - ``strip[0].u_strip.u_splitter.u_memory``
     - 0.0392
     - 0.0000
     - 0.0106
     - 2.6271
     - 2.6769
   * - ``strip[1].u_strip.u_splitter.u_memory``
     - 0.0227
     - 0.0000
     - 0.0070
     - 2.6176
     - 2.6473
   * - ``u_hit_merge``
     - 2.5089
     - 0.0727
     - 0.0585
     - 0
     - 2.6401
   * - ``strip[1].u_strip.u_feature.u_cf_timer``
     - 1.2634
     - 0.4942
     - 0.8036
     - 0
     - 2.5612
   * - ``strip[0].u_strip.u_feature.u_cf_timer``
     - 1.2673
     - 0.5098
     - 0.7644
     - 0
     - 2.5415

.. list-table:: largest units of the top while running (mW)
   :header-rows: 1

   * - unit
     - clock
     - registers
     - logic
     - SRAM
     - other
     - total
   * - ``u_group0`` to ``u_group3``
     - 0.0126 to 0.0187
     - 0
     - 0.0273 to 0.1046
     - 0
     - 56.3376
     - 56.3774 to 56.4609
   * - ``u_trigger_matcher``
     - 8.9514
     - 0.4805
     - 1.0496
     - 0
     - 0
     - 10.4815
   * - ``u_hit_merge``
     - 6.2917
     - 0.4725
     - 0.4448
     - 0
     - 0
     - 7.2090
   * - ``u_hit_buffer``
     - 5.6359
     - 0.7863
     - 0.6744
     - 0
     - 0
     - 7.0967
   * - ``u_raw_collect``
     - 5.8031
     - 0.0712
     - 0.1358
     - 0
     - 0
     - 6.0102
   * - ``(own)``
     - 3.9632
     - 0.1294
     - 0.0572
     - 0
     - 0
     - 4.1499
   * - ``u_hit_buffer.u_low``
     - 0.0441
     - 0.0000
     - 0.1986
     - 2.8002
     - 0
     - 3.0429

IR drop at the running power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make ir-check`` scales each level's instance power from the sign-off run
by 1.25, 25.64 mW for each partition and 155.33 mW for the block. At 1.25
times the running power these are 70.42 and 343.51 mW::

    IR basis, 1.25 times the power of each level
      level         check mW running mW required mW understated
      fex_group        25.64      56.34       70.42       63.6%
      noatak_fex      155.33     274.81      343.51       54.8%

The IR check's basis thus falls short of the requirement's by 63.6% for the
partition and 54.8% for the block. No grid was analysed at the running
power. Since drop is linear in current on a fixed grid, each figure below is
the checked drop scaled by its level's ratio of running to whole-run power,
the top's own cells on ``VDD_AON``, the partitions on ``VDD_SW`` and both on
``VSS``. The sign-off's own figures, 0.080% for the partition and 0.428%
for the top, are at the whole-run power, so they take 1.25 times the
ratio::

    drop estimated at 1.25 times the running power, by scaling
      level        sign-off % factor estimate %
      fex_group         0.080  3.433      0.274
      noatak_fex        0.428  2.764      1.183
      rail      top mV block mV check %  top x block x  est. mV  est. % limit %
      VDD_AON    4.917    0.000   0.410  1.172   0.000    5.761   0.480    2.00
      VDD_SW     4.293    1.709   0.500  2.746   2.746   16.484   1.374    2.00
      VSS        5.763    1.007   0.564  2.211   2.746   15.510   1.293    2.00

.. list-table:: IR drop with both levels added, against the 2% limit
   :header-rows: 1

   * - rail
     - ``make ir-check``
     - estimate at the running power
   * - ``VDD_AON``
     - 0.410%
     - 0.48%
   * - ``VDD_SW``
     - 0.500%
     - 1.37%
   * - ``VSS``
     - 0.564%
     - 1.29%

By this estimate the worst rail, ``VDD_SW``, stays under the limit with a
margin of 1.46 times rather than 4 times.

``make power-window-bad`` sees the conversion refuse a copy of the dump cut
at half its lines and a log whose window closes in the cycle where it
opens::

    FAIL  build/power/window/bad/cut.vcd: the dump ends at 666615.625 ns, the window at 701865.625 ns
    FAIL  build/power/window/bad/empty_sim.log: empty run window from 631865.625 to 631865.625 ns

.. list-table:: run times of ``make power-window``
   :header-rows: 1

   * - step
     - time
   * - workload simulation of the netlists, 702 us
     - 152 s
   * - activity of ``u_group0`` and the top from the 476 MB dump, at once
     - 308 s
   * - partition power, both computations
     - 46 s
   * - top power, both computations
     - 66 s
   * - both splits and the comparison
     - 17 s

Estimated or not checked
~~~~~~~~~~~~~~~~~~~~~~~~

The drops at the running power are estimates by scaling. The running
current is spread differently from the whole run's, heavier in the strips
and the template memories, so the local drop can differ from the scaled
figure. ``make ir-check`` was not run at the running power.

Only ``u_group0`` was dumped, and its figure stands for each partition. The
window's last 5 us have no trigger, so the power of the steady part is
somewhat higher than the window's average, by an amount not measured.

The whole-run figures come from the sign-off's activity, which it counted
per pin, and the running ones from this dump, counted per net, with another
simulator. The top's clock tree agrees to 0.04%. The top's registers' clock
class is 3.1 mW lower while running, 27.99 against 31.09 mW, and was 32.09
mW in standby. The held-data method leaves that class dependent on the
registers' data state, and the difference was not traced further. The
simulation has no timing, so glitches are not counted. No other corner was
run.

Register banks
--------------

``make power-banks`` lists every register bank of 16 flops or more at both
levels: one RTL register as one always_ff block of one instance writes it,
with each generate iteration an instance of its own. It runs the workload
(bench test ``workload``, seed 1) on the RTL in the simulator with a
generated monitor bound into the testbench, which counts at each
``clk_core`` rising edge the banks whose value differs from the edge
before, over the whole run and over the edges with ``CTRL.run`` set. The
``clk_hk`` banks are sampled at the same edges. Registers start at 0, as in
the sign-off's two-state run. Flop counts and clock gates come from the
final netlists, where each flop's clock pin is traced through buffers and
inverters to a gate or a port. The RTL enable of each bank is located in
the RTL at run time, with file and line.

The run passed with 347 hit records per 1000 cycles over 112,298
``clk_core`` edges, and ``run`` was set at 11,199 of them. The sign-off's
netlist run counted 112,299 cycles.

.. list-table:: coverage of the bank table
   :header-rows: 1

   * - level
     - flops
     - in banks
     - outside banks
     - bank instances (rows)
   * - ``fex_group``
     - 3,600
     - 2,670
     - 930
     - 69 (39)
   * - ``noatak_fex``
     - 5,109
     - 3,674
     - 1,435
     - 73 (61)

The spare flops (39 and 65) are not counted. ``build/power/banks/banks.rst``
holds the table with one row per register, and ``banks.csv`` one line per
instance. Five of its lines (level, module, register, instance, flops,
change share and share while running in %, gated)::

    fex_group,group_hit_merge,entry,u_hit_merge.g_queue[0],112,0.3998,4.0093,no
    fex_group,pulse_splitter,residual,strip[0].u_strip.u_splitter,288,9.6841,97.1069,yes
    noatak_fex,raw_collect,word_fifo,u_raw_collect,480,0.5699,5.7148,no
    noatak_fex,timestamp,now,u_timestamp,16,99.9679,100.0000,no
    noatak_fex,trigger_matcher,item_fifo,u_trigger_matcher,248,3.2245,32.3332,no

Clock gate savings
------------------

``make power-savings`` prices a clock gate on each bank. A bank's clock
power is its flops' internal power with data held, from the split's second
computation, plus each flop's share of the leaf buffer that drives its
clock pin (the buffer's internal and switching power over its sinks). A
gate saves that power times the share of edges at which the bank does not
change, less the power of the costliest clock gate cell in the study
(0.0030 mW). In standby the share comes from the toggle rates of the
flops' outputs in the standby dump, taken as the sum over the bank's bits
and capped at 1. Banks that already have a gate save nothing::

    clock gate priced at 0.0030 mW (the costliest gate cell of the study)
    SUM fex_group workload saving 5.421 mW over 69 banks
    SUM fex_group running saving 4.884 mW
    SUM noatak_fex workload saving 28.521 mW over 73 banks
    SUM noatak_fex running saving 21.692 mW
    SUM noatak_fex standby saving 30.145 mW

While running, the clock power comes from the split of the running window
and the share from the bank table's share while ``run`` is set.

The specification's power recovery plan takes the banks whose saving
exceeds 0.1 mW and whose enable is known from the RTL: 62 banks at the top
(28.4 mW at the workload, 21.5 mW while running, 29.8 mW in standby) and
12 in each partition (5.23 mW and 4.88 mW, 20.9 mW and 19.5 mW for four). The figures are upper bounds, since an enable
can be on at an edge at which the bank keeps its value. None of the
enables was proven or simulated with a gate in place.

The flops behind ``u_pulse_gate`` draw 0.9 uW each of clock power, and a
flop on the free clock 6.3 to 7 uW with its leaf share. Outside the banks,
930 flops of the partition draw 2.62 mW of clock-caused internal power and
1,435 of the top 4.92 mW. Of the partition's, the strips' configuration
copies (``pedestal``, ``baseline_threshold``, ``freeze_limit``,
``holdoff``, ``baseline_shift``) draw 0.59 mW and load the same value in
every cycle.

The ring buffer's memory is written in every cycle, since its write select
is tied to 1. The Liberty of the two-port memory gives 33.45 pJ for a
write with the select on and 0.50 pJ with it off, so the write draws
5.35 mW of the memory's 5.37 mW.

IR drop measured at the running power
-------------------------------------

``make power-window-ir`` runs the project's IR check (both levels added,
1.25 times the power, 2% of 1.2 V) on the instance power of the running
window in place of the sign-off's whole-run tables. It took 72 s::

    power at 1.25 times the workload: top 343.51 mW, fex_group 70.42 mW each
    VSS        noatak_fex      16.164     16.163 (  2753.50,     0.43)  6
    PASS  VDD_AON: 0.487% of 1.2 V with the levels added
    PASS  VDD_SW: 1.136% of 1.2 V with the levels added
    PASS  VSS: 1.466% of 1.2 V with the levels added

The measured drops replace the scaled estimates above, which were 0.48%,
1.37% and 1.29%. The requirement holds at the running power. The top's own
VSS drop, 16.2 mV at 1.25 times the running power, is about 1.08% of the
supply at the running power itself, above the sign-off's bar of 0.8% a
level, so a sign-off run with its power window on the running part would
fail the top's ``ir`` check. This was not run, since release 1.2's
sign-off configuration is kept, and it stays open for release 2.0.

After the testbench's register master was fixed
------------------------------------------------

The figures above come from the sign-off run of the development build
(signoff-17). In that run the partition's workload, which the sign-off
simulates with the top's RTL in Verilator and the partition's netlist,
ended at 622,721.875 ns, while the top's gate-level run ended at
701,871.875 ns. The testbench's register master drove the port at the
``clk_hk`` edge at which ``reg_port`` samples it, and Verilator on the RTL
shortened every access by one ``clk_hk`` cycle. With the master fixed, the
partition's run also ends at 701,871.875 ns, and the added 79 us are
bring-up, where the partition idles. Its sign-off power in the clean
clone of f2c8272 (signoff-18, stopped after the partition level, whose
record check failed on this figure) is 20.0515 mW, 2.2% below
20.5129 mW. The top's own cells are simulated at gate level and do not
change, so the block comes to 42.218 + 4 x 20.0515 = 122.42 mW, 1.5% below
124.27 mW, which signoff-19 gives (122.424 mW).

The split of that run, by the same commands in that clone, again equals
the sign-off's table instance by instance::

    sign-off comparison of fex_group
      instance table: 20.0515 mW, largest difference of one instance 0.000000 mW
      clock          split     4.4523 mW  sign-off     4.4523 mW
      sequential     split     9.2586 mW  sign-off     9.2586 mW
      combinational  split     0.9135 mW  sign-off     0.9135 mW
      macro          split     5.4272 mW  sign-off     5.4272 mW
    PASS  fex_group split 20.0515 mW, sign-off 20.0515 mW, +0.000% (limit 1.0%)

.. list-table:: the partition before and after the fix, workload (mW)
   :header-rows: 1

   * - class
     - signoff-17
     - signoff-18
   * - clock tree
     - 3.6113
     - 3.5604
   * - registers, clock
     - 9.5591
     - 9.3547
   * - registers, data
     - 0.8792
     - 0.7957
   * - combinational logic
     - 1.0192
     - 0.9134
   * - SRAMs
     - 5.4439
     - 5.4272
   * - total
     - 20.5129
     - 20.0515

The bank table, the savings and the running window come from runs that
were already 701,872 ns long (the simulator's RTL run and the netlist
runs), so the fix does not change them. The plan's workload figures for
the partition are taken from signoff-17's activity and would be about 2%
lower on signoff-18's.
