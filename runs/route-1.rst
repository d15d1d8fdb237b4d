route-1: the partition through detailed routing
================================================

The flow took the partition of commit 8667065 (placed at +0.66 ns) through
the clock tree, global and detailed routing, antenna repair, fillers and the
routed repair, on 6 threads in about 6 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - hold
   * - clock tree (estimated wires)
     - +0.019
     - 0
     - +0.101
   * - global route
     - -0.246
     - -2.11
     - -0.022
   * - routed, extracted
     - -0.127
     - -0.65
     - -0.202
   * - after the routed repair
     - +0.031
     - 0
     - +0.105

The tree has 683 buffers over 3,608 sinks, leaves of at most 8, and clocks
the three memories 0.87 ns ahead of the latest flops (0.13 against 1.00 ns
of insertion), which is the 0.8 ns lead that the memories' read path needs.
The detailed route ended with no violation after 64 iterations and the
finishing pass.

Global routing did not end clean. With the Metal2 to Metal5 adjustments of
0.65, 0.5, 0.15 and 0.15 it left 3,547 tracks of overflow, and with 0.55 and
0.3 on Metal2 and Metal3 1,703::

    GRT-9016 815 gcell edges exceed the adjusted capacity by 1703 tracks ...
    the tightest area is near (504.0, 567.0) um

The overflow lies at the west mouths of the memory gaps (x 400 to 600 um,
y 400 to 600 um), where the wires into the memories' south-facing pins
enter, and along the east edge beside the memory column. Half-density
placement blockages 120 um deep at the mouths (route-3) brought it to
1,335 tracks. It stays open; the detailed router closes it without a
violation.
