place-4: no buffering during the partition's global placement
=============================================================

In place-3 the partition's worst path ran from ``u_bist.data`` to
``A_BIST_DIN`` of a template memory through a string of small buffers that
timing-driven global placement had put in, each driving the next::

    u_bist.data$_DFF_PN0_/Q              0.353
    load_slew6353/X (sg13g2_buf_1)       2.019
    rebuffer343/X (sg13g2_buf_1)         2.910
    ...
    rebuffer335/X (sg13g2_buf_1)         8.553
    strip[0]...u_macro/A_BIST_DIN[63]    8.572   slack -2.82

Repair after placement sized and kept that string instead of building a
tree. The partition's global placement now keeps the netlist as it is
(``-keep_resize_below_overflow 0``), as the top's already did, and the
trees come from repair alone. The run used the place-3 netlists at commit
a23a061.

.. list-table::
   :header-rows: 1

   * - figure
     - place-3
     - place-4
   * - partition WNS / TNS (ns)
     - -2.70 / -145
     - -2.09 / -51
   * - ``u_bist`` to the memories (ns)
     - -2.70
     - -0.14
   * - top WNS / TNS (ns)
     - -8.06 / -248
     - -5.67 / -197

The partition's worst path is now the recovery of ``rst_n`` into the
splitters (-2.09 ns, 25 paths), then ``test_scan_en`` (-1.35 ns) and the
splitter's address logic (-1.14 ns). The top changed through the new
partition views only, and its failing checks are those of place-3.

The gain is smaller than the spread between placement seeds. With the
same setting, seeds 1 to 3 of global placement gave:

.. list-table::
   :header-rows: 1

   * - seed
     - WNS (ns)
     - TNS (ns)
     - worst units
   * - 1
     - -2.09
     - -51
     - ``rst_n`` to the splitters
   * - 2
     - -3.26
     - -125
     - ``u_bist`` to the memories
   * - 3
     - -1.87
     - -47
     - ``test_scan_en`` to the splitters

Slew and load margins of 40% in repair gave -1.44 to -2.62 ns over the same seeds
and was not kept. The three nets that set the worst slack (``u_bist.data``,
``rst_n`` and ``test_scan_en``) each drive hundreds of pins across the
partition, and repair builds their trees differently from seed to seed.
``u_bist`` needs a data flip-flop beside each memory, and the bound on
``test_scan_en`` (one period) is the constraints' to revisit.

Not checked
-----------

As in place-3. The pictures in ``doc/figures`` stay those of place-3.
