route-12: partitions at 62%, views with wires, and flat timing closed
=====================================================================

route-12 is the layout of commit de0c774 at both levels. It followed a
dozen partition layouts of about three minutes each, read at global
routing. The figures below are the flow's, at the slow corner for setup and
the fast one for hold.

Global routing overflow
-----------------------

In route-10 the partition's two template memories faced one channel
between them. The congestion report placed the overflow at the mouth of
the gap under the ring buffer (Metal3 and Metal5) and beside the memories'
east ends (Metal2 and Metal4). The nets there belonged to the splitters,
whose cells the placer had spread over every gap, so that their wires ran
north and south past the memories' ends. A 22 um routing channel east of
the column took some of it, and attracted more. The column was then
unpaired: every memory stands in R0 and faces the gap below it, and each
splitter is placed in its own template's gap with the template's read-data
logic. Region adjustments that gave the east channel all its tracks drew
still more wires there and were dropped.

At the top the overflow lies in Metal5 and Metal3 in the strip below the
hit-buffer memories, where the partitions' hit and raw buses meet the hub.
It was not reworked in this run.

.. list-table:: overflow by layer after repair, tracks
   :header-rows: 1

   * - layer
     - fex_group route-10
     - fex_group route-12
     - noatak_fex route-11
     - noatak_fex route-12
   * - Metal2
     - 824
     - 152
     - 52
     - 48
   * - Metal3
     - 586
     - 51
     - 583
     - 836
   * - Metal4
     - 270
     - 22
     - 13
     - 16
   * - Metal5
     - 424
     - 49
     - 1,808
     - 2,006
   * - TopMetal1
     -
     -
     - 52
     - 103
   * - total
     - 2,104
     - 274
     - 2,508
     - 3,009

The detailed router finished both levels with no violation.

Outline and utilization
-----------------------

The partition is 1,341.6 x 792 um (1,062,547 um2, goal 1,070,000) with a
routed utilization of 62.3%. The top is 5,476.4 x 1,197.56 um (6.558 mm2,
goal 6.58), 4.57:1, with its strip at 385.56 um.

Flat timing
-----------

flat-1 missed setup by 1.343 ns on the template data into u_group3. Three
causes were found and fixed in turn:

- Placement had taken the partitions' input buffers up to 300 um from their
  pins, and a view counts only the buffer's pin (0.002 pF on
  tpl_data[48], against 0.058 pF of wire). Each port's buffer is now held
  next to its pin.
- The partition views were written without wires: the extraction in their
  session never reached the timer. They now read the final stage's SPEF,
  scaled by corner as sign-off scales it. The comparison of every partition
  pin (make flat-boundary) fell from 2.054 ns of optimism to 0.236 ns for
  setup and from 0.284 to 0.058 ns for hold.
- The views carry a 0.4 ns slew limit on their input pins, so the top
  repairs the long broadcasts into the partitions with repeaters.

With true views the top missed sign-off by 0.27 ns on its own reset and
register broadcasts, where repair had strung small inverters at 0.5 to
0.95 ns a stage. The routed repair reported that further steps cost more
area than its default allowed although the strip had twice its cells' area
free, so it may now spend 20 times the area for a step of slack.

flat-1 also missed hold by 0.072 ns at the top's test outputs, because the
mean clock arrival of flat timing counts the partitions' registers. The
layout repairs the hold of the clk_core outputs against a reference 0.3 ns
later.

.. list-table:: flat timing, worst over func, standby, shift and bist, ns
   :header-rows: 1

   * - run
     - setup, slow
     - hold, slow
     - hold, fast
   * - flat-1 (route-10, route-11)
     - -1.343
     - +0.015
     - -0.072
   * - route-12, before the views read wires
     - -0.609
     - -0.192
     - -0.085
   * - route-12
     - +0.087
     - +0.081
     - +0.061

Not done
--------

The top's overflow, and the views' remaining optimism of up to 0.236 ns
against flat timing, stay open in the list of open items.
