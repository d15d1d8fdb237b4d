Figures
=======

Every picture here is generated from a layout and committed together with
its generator. A picture is made again from a new layout by its make
target, and the commit that replaces it names the run.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - layout
   * - ``noatak_fex_units.png``
     - the top with the partitions outlined, the hit-buffer SRAMs and the
       top's cells coloured by unit
     - ``make figures`` (``scripts/layout_picture.py``)
     - signoff-24
   * - ``fex_group_units.png``
     - the partition with its SRAMs and its cells coloured by unit
     - ``make figures`` (``scripts/layout_picture.py``)
     - signoff-23
   * - ``noatak_fex_clock_gates.png``
     - every clock gate of the top, marked and numbered, with the flops
       that its clock tree reaches in a shade of its unit's colour, the
       flops on the free clock in light grey, and the partitions and SRAMs
       in grey
     - ``make figures`` (``scripts/gate_picture.py``)
     - signoff-24
   * - ``noatak_fex_eco_1_2.png``
     - the part of the top that release 1.2's ECO touched: the changed
       flops in red, the MUX2 spares that the patch used in dark blue, the
       other spares in light blue, and a flight line (not the route) from
       each used spare to the flops that it serves
     - ``make figures`` (``scripts/eco_picture.py``)
     - eco-2, layout C
   * - ``noatak_fex_final.png``, ``fex_group_final.png``
     - the final layouts with their supply grids
     - ``make layout-figures`` (``flow/image.tcl``)
     - signoff-24 (the partition's layout is signoff-23's, unchanged)
   * - ``noatak_fex_placed.png``, ``fex_group_placed.png``
     - the placed layouts
     - ``make layout-figures`` when it drew the placed layouts
       (``flow/image.tcl``)
     - place-6

``make figures`` reads ``final.def`` of each level from ``build/layout``,
or from ``FIGURE_LAYOUT_DIR``, with the partition's LEF beside it. It
neither runs the layout flow nor checks that the layout is current.

The clock gate picture follows each gate's output through the clock
buffers and inverters of the final layout to the flops' clock pins. It
fails when the layout has no clock gate or a gate reaches no flop, and
``make gate-picture-bad`` shows this on a copy of the top whose
``u_raw_request_gate`` output is cut from its net.
