Hand-off views
--------------

Each level is handed over in a folder of its own, ``build/handoff/noatak_fex``
for the block and ``build/handoff/fex_group`` for the partition, written by
``make handoff`` from the signed-off layouts. The block is used at the chip
top either as one cell, through its own LEF and Liberty, or as its netlist
with the four partitions by their views.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - used for
   * - ``LEVEL.gds``
     - the merged layout with the kit's cells and memories, and at the top
       the four partitions
     - chip assembly, DRC and LVS
   * - ``LEVEL.lef``
     - outline, signal pins, supply pins on their straps, and an
       obstruction on every layer in use
     - placement and routing of the chip top
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the level as one cell: port checks, clock-to-output arcs and pin
       loads at one corner each
     - chip timing with the level as a black box
   * - ``LEVEL.v``
     - the final netlist without fillers and decaps
     - timing, equivalence and simulation of the level
   * - ``LEVEL.pg.v``
     - the final netlist with supply pins, fillers and decaps
     - LVS
   * - ``LEVEL.def``
     - the routed layout
     - engineering changes and extraction at the chip top
   * - ``LEVEL.CORNER.spef``
     - sign-off's parasitics at ``slow_1p08V_125C``, ``typ_1p20V_25C``
       and ``fast_1p32V_m40C``
     - timing of the level from its netlist
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of one mode (``func``, ``standby`` at the top only,
       ``shift`` and ``bist``) at one corner (``slow``, ``typ`` and
       ``fast``)
     - timing of the level from its netlist at that corner
   * - ``noatak_fex.upf``
     - the VDD_AON and VDD_SW domains and the clamps
     - power intent of the chip top

The slow corner is 1.08 V at 125 C, the typical one 1.2 V at 25 C and the
fast one 1.32 V at -40 C, with the SRAMs at -55 C.

Constraints
~~~~~~~~~~~

The project's constraints count every port budget from the mean clock
arrival at the level's registers, which only the sign-off command's own Tcl
can resolve. The handed-over files are written by the timer from the final
layout once the clock tree stands, one file for each mode and corner, each
from a session that has loaded sign-off's parasitics of that corner alone.
Each budget then names the register clock pin nearest the mean arrival at
that corner, as ``-clock CLOCK -reference_pin PIN``, which is the pin that
the project's constraints choose when sign-off times the corner, and the
files need nothing beyond standard SDC. Use the file of the corner being
timed. Because an output budget also counts the clock tree's path shared
with its reference pin, the file of another corner can move an output's
slack by some tens of picoseconds.

Sign-off also holds ``test_scan_en`` low outside shift. The partition's
``bist`` constraints leave it free, as the project's own do, so scan paths
are timed at the functional period in that mode.

Liberty views
~~~~~~~~~~~~~

Each view is written in a session with one corner loaded, from the layout
constraints (functional periods, ``test_mode`` low, scan enable free)
without their driving cells. The partition's views are written from
sign-off's extraction of the routed partition, one corner a session, and
the top is laid out and signed off with them. Every input pin of a
partition view except ``clk_core`` and ``test_mode`` carries a
``max_transition`` of 0.4 ns, the slew that the top must deliver there
(section Partition inputs). The top's views are written from sign-off's
parasitics, with each partition by its views.

A view has no inner pins, so case analysis at its ports does not reach its
paths. In ``shift`` mode, where ``test_mode`` is high, the level must be
timed from its netlist. The bounds that the constraints set without clock
latency (``rst_core_n``, ``rst_hk_n``, ``test_mbist`` and ``pwr_sw_en``)
cannot be judged through the view either, since its checks include the
registers' clock latency, so these bounds must be timed from the netlist.

Checks
~~~~~~

Both checks run at the end of ``make signoff``, and each has a bad input
that it must refuse.

.. list-table::
   :header-rows: 1

   * - target
     - judges
     - limit
     - bad input
   * - ``handoff-check``
     - worst slack over all paths, from the inputs and to the outputs, with
       the handed-over files against the project's own constraints on the
       same netlist and parasitics, setup at the slow corner and hold at the
       fast one, in every mode of both levels
     - 10 ps
     - one ADC input 3 ns later
   * - ``view-check``
     - worst setup and hold slack at every port of the top in ``func``
       mode, the top's view in a wrapper against flat timing of both
       levels, both under the handed-over budgets with each reference pin
       replaced by its clock arrival
     - 10 ps optimistic
     - ``ro_valid`` 1 ns earlier in the slow view

The results on route-13 (signoff-15) are:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``handoff-check``
     - 42 figures, every one exactly equal to the project's own
   * - ``view-check``, setup
     - at most 5.0 ps optimistic (``test_scan_in[6]``), over 287 ports
   * - ``view-check``, hold
     - at most 3.4 ps optimistic (``test_scan_out[12]``), over 287 ports

