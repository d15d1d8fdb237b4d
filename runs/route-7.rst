route-6 and route-7: both levels routed
========================================

route-6 (commit d569e96) took both levels through detailed routing for the
first time, with global routing allowed to end with overflow. route-7
(commit c3f4e21) repeated it with the scan swap's naming mended and the
top's trimmed RTL up to the raw request word (5,094 clk_core flops); its
figures are those of route-6 within a few picoseconds at the partition.

.. list-table:: route-7, slow corner for setup, fast for hold, ns
   :header-rows: 1

   * - level
     - stage
     - WNS
     - TNS
     - hold
   * - fex_group
     - placed
     - +0.808
     - 0
     - +0.210
   * - fex_group
     - clock tree
     - +0.656
     - 0
     - +0.100
   * - fex_group
     - global route
     - -0.620
     - -4.04
     - -0.036
   * - fex_group
     - routed, extracted
     - -0.331
     - -4.16
     - +0.061
   * - fex_group
     - after the routed repair
     - +0.064
     - 0
     - +0.107
   * - noatak_fex
     - placed
     - +0.249
     - 0
     - +0.142
   * - noatak_fex
     - clock tree
     - +0.044
     - 0
     - +0.101
   * - noatak_fex
     - global route
     - -0.137
     - -0.37
     - -0.024
   * - noatak_fex
     - routed, extracted
     - -0.591
     - -11.64
     - +0.080
   * - noatak_fex
     - after the routed repair
     - +0.060
     - 0
     - +0.080

Global routing of the top ended with 7,313 tracks of overflow after the
repairs (5,580 before them; route-6 had 4,476, worst near (2142, 1058) um
at the west end of the hit-buffer memories), and that of the partition with
1,218 at its memory gaps' mouths. The detailed router finished both
levels with no violation, and the finishing pass found no marker. The
figures above are the flow's own, on its extraction; sign-off's follow in
its run records.

The outline is 5,443.76 x 1,191.54 um (6.49 mm2, 4.57:1) with the partition
at 1,333.44 x 820 um and a strip of 351.54 um. The partition's utilization is
60.2% (497,643 um2 of standard cells), within the 62% target's 2 points. The
top's clk_core chains hold 1,274 flops each and its clk_hk chain 127.
