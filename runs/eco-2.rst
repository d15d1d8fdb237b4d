eco-2: release 1.2 as a metal-only ECO on release 1.1
======================================================

eco-2 is the layout stage of release 1.2 on release 1.1's layouts, rebuilt
in ``build/release-1.1`` and checked against ``runs/release-1.1.sha256``.
The partition takes no change. At the top, the equivalence checker's
difference between release 1.1's routed netlist and release 1.2's
synthesis lists nine registers, each with a counterexample:
``misc_read[1:0]``, which the move of ``REVISION`` bits 0 and 1 explains,
and seven counter bits (bit 0 of ``TRIGGERS``, ``HITS_WRITTEN`` and
``DROPPED_TRIGGERS``, bits 3:0 of ``LOST_HITS``). Simulation of both
netlists on 3,888 patterns, the counterexamples and their variants among
them, gives each counter bit the form ``new = select ? data : old``, with
the inverted clear of the counters (``u_cfg_regs._2953_``) as select and
the counter's increment bit as data. Three layouts of the top were made,
each taking about five minutes from the start to the final database.

Figures are the flow's, setup at the slow corner and hold at the fast one.

.. list-table:: the top's three layouts
   :header-rows: 1

   * - layout
     - patch
     - WNS
     - TNS
     - hold
   * - A
     - MUX2 in front of each changed flop's D, spares taken in name order
     - -0.813
     - -3.23
     - +0.118
   * - B
     - as A, spares taken cheapest pair first, the select through a spare buffer
     - -0.673
     - -1.42
     - +0.118
   * - C
     - each changed flop's own scan multiplexer makes the select (SCE from one MUX2 spare, SCD from a MUX2 spare each), D untouched
     - +0.504
     - 0
     - +0.118

In A the select net, driven by a NAND2 of strength 1, took five spare
loads hundreds of um away and reached 0.212 pF, so it switched in 1.56 ns::

    11    0.212    1.957    1.562    6.744 v remap117595/Y (sg13g2_nand2_1)
     1    0.044    0.432    0.272    8.656 v u_cfg_regs._6660_/Y (sg13g2_a21oi_1)
     1    0.040    0.242    0.517    9.173 v spare_017_mux2/X (sg13g2_mux2_1)
                                                   -0.81   slack (VIOLATED)

B gave the select a spare buffer of its own, but the spares still stood
130 to 470 um from the flops, since the top's MUX2 spares lie on a grid of
about 200 um and only one stands within 100 um of the seven flops. The
old data path then crossed that distance twice, through the routed AND-OR
gate and the spare, and one spare's data branch loaded a repeater of
strength 1 on the ``LOST_HITS`` adder itself::

     5    0.192    1.212    1.005    4.262 ^ max_length127696/X (sg13g2_buf_1)
     1    0.067    0.877    0.761    8.010 ^ u_cfg_regs._6663_/Y (sg13g2_a21oi_1)
     1    0.086    0.551    0.784    8.794 ^ spare_018_mux2/X (sg13g2_mux2_1)
                                                   -0.67   slack (VIOLATED)

The routed data paths of these registers had 1.0 to 1.1 ns of slack
(release 1.1's final timing at their D pins), less than a MUX2 at that
distance costs. C leaves D as routed and makes the select with the scan
multiplexer that every scan flop holds: SCE takes scan enable OR the clear,
and SCD takes the chain while scan enable is high and the increment bit
otherwise. The clear and the increment bits arrive early, and the only
functional net that gains a long branch is the clear's copy into one spare
beside the flops. The top's worst path is then release 1.1's, the
recovery path of the core reset into ``u_cfg_regs.triggers[29]``.

.. list-table:: spares of layout C
   :header-rows: 1

   * - register
     - spare
     - use
     - distance to the flop
   * - all seven
     - ``spare_016_mux2``
     - SCE: scan enable, or the clear
     - 43 to 92 um
   * - ``dropped_triggers[0]``
     - ``spare_044_mux2``
     - SCD
     - 129 um
   * - ``lost_hits[0]``
     - ``spare_017_mux2``
     - SCD
     - 188 um
   * - ``hits_written[0]``
     - ``spare_015_mux2``
     - SCD
     - 226 um
   * - ``triggers[0]``
     - ``spare_045_mux2``
     - SCD
     - 339 um
   * - ``lost_hits[3]``
     - ``spare_018_mux2``
     - SCD
     - 414 um
   * - ``lost_hits[1]``
     - ``spare_043_mux2``
     - SCD
     - 410 um
   * - ``lost_hits[2]``
     - ``spare_014_mux2``
     - SCD
     - 467 um

Each layout rerouted only the nets whose pins changed (40 in C) with every
cell locked. The detailed router ended with no violation and the antenna
check with none, so no diode was needed.

``REVISION``'s bits were first to be moved by hand, the Via1 from one tie
cell's output pin to the other's with a Metal2 path between them, as the
specification of release 1.1 said. A search for such a path over 30 um
around bit 0's pair found none: every Metal2 track between the two pins
carries another net's vertical wire over the rows of the pair. The two bit
nets are therefore rerouted by the router with the spare nets.
