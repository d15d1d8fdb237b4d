route-3 to route-5: the top's strip made routable
=================================================

route-3 (commit 15b5d3a) laid the top out with the partition reshaped to
1,333 x 820 um and the strip sized to a third of its area (367 um tall,
outline 5,444 x 1,197 um). Global routing overflow fell from 88,220 tracks
(route-2) to 12,724, still too much to finish::

    Metal3    426141   218348   51.24%   ... 6954
    Metal5    616745   333281   54.04%   ... 4878
    Total    1896046   784962   41.40%   9 / 11 / 12724

Two causes stood out in the congestion report. The flow timed ports from an
ideal clock edge until the clock tree was built, so hold repair put delay
cells on every ADC input, and some of them were placed in the strip, 800 um
from their pins. And the hub's traffic crosses the strip where the
hit-buffer memories take its upper 140 um.

route-4 (commit 6b99120) read the constraints again after the clock tree,
so that port budgets count from the mean register arrival. The overflow
fell to 6,068 tracks, of which 700 were in the 10 um south margin, where
the ADC port buffers and their wires lay side by side with no room.

route-5 (commit ef87414) took the port buffers off the ADC inputs, which
only reach the partitions' pins, and gave Metal2 and Metal3 more capacity
in the strip. It left 4,920 tracks::

    Metal3    511539   228342   44.64%   3 / 0 / 1511
    Metal5    605114   320030   52.89%   4 / 0 / 3245
    GRT-1286 ... from (0.0, 0.0) to (2192.4, 1189.1) um: 930 nets must cross
    its edge, and at these settings the router counts 991 tracks across it.

What remains is horizontal, at x = 2,000 to 2,750 um over the whole strip
height, where about 930 nets between the west groups and the hub pass
under the west hit-buffer memory, and in the south margin, where hold
buffers of the ADC inputs still spread sideways. The margin was widened to
20 um, and global routing may now end with overflow, which is left to the
detailed router and stays open in the list of open items.

.. list-table::
   :header-rows: 1

   * - run
     - strip
     - overflow (tracks)
     - Metal3 / Metal5 use
   * - route-2
     - 260 um
     - 88,220
     - 83% / 82%
   * - route-3
     - 367 um
     - 12,724
     - 51% / 54%
   * - route-4
     - 367 um
     - 6,068
     - 50% / 53%
   * - route-5
     - 367 um
     - 4,920
     - 45% / 53%
