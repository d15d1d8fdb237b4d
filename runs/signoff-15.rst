signoff-15: make signoff on route-13 from an empty build
========================================================

signoff-15 is ``make signoff`` at commit 74094dc in a checkout with no
local changes and an empty ``build/``. It synthesized both levels, rebuilt
the layout route-13 at four threads and ran every step of the sign-off in
77 minutes. The layouts came out equal to route-13 in every figure read
(overflow 54 and 28 tracks, flow slack +0.398/+0.104 ns and
+0.507/+0.118 ns).

signoff-13 and signoff-14 had run the sign-off command on the same layout
earlier, at 8ddc948 with the pending list and the recorded figures not yet
updated. Their only failures were the record check, since the figures had
moved with route-13, and the top's check of levels, which read the
partition's failing run. flat-3 was the flat timing of that layout, equal
to flat-4 below. ``runs/signoff.csv`` now holds route-13's figures.

.. list-table:: sign-off command
   :header-rows: 1

   * - figure
     - fex_group
     - noatak_fex
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - setup, slow corner
     - +0.235 ns
     - +0.191 ns
   * - hold, fast corner
     - +0.083 ns
     - +0.091 ns
   * - die area (goal)
     - 1,062,547 um2 (at most 1,070,000)
     - 6,558,258 um2 (at most 6,580,000)
   * - IR drop, sign-off's bar of 0.8%
     - VDD_SW 0.075%, VSS 0.080%
     - VDD_AON 0.31%, VDD_SW 0.21%, VSS 0.43%
   * - power at the workload
     - 20.51 mW
     - 124.26 mW
   * - lines and branches
     - 100%, 99.6%
     - 100%, 99.2%
   * - mutants, all and control
     - 90%, 80%
     - 86.7%, 95%

The other checks all passed, each with its bad input refused:

.. list-table:: own checks
   :header-rows: 1

   * - step
     - result
   * - placed-design checks
     - partition utilization 62.3%, channels 20 um, strip windows at most
       58.0%, partition chains 6 x 600, top clk_core chains 1,244 to 1,246
       and clk_hk 127
   * - scan shift simulation
     - every chain of both levels
   * - netlist simulations
     - reset of each level, power-down and power-up, memory BIST
   * - equivalence
     - synthesized and final netlists of both levels against the RTL
   * - flat timing (flat-4)
     - setup +0.188 ns (slow), hold +0.141 ns (slow) and +0.046 ns
       (fast), in every mode
   * - partition views against flat timing
     - at most 5 ps optimistic for setup (``tpl_data[39]``) and 11 ps for
       hold (``raw_word_last``), limit 20 ps
   * - top view against flat timing
     - at most 5.0 ps for setup (``test_scan_in[6]``) and 3.4 ps for hold
       (``test_scan_out[12]``), limit 10 ps
   * - handed-over SDC
     - 42 of 42 figures equal to the project's constraints
   * - IR drop of the levels added, at 1.25 times the workload
     - VDD_AON 0.410%, VDD_SW 0.500%, VSS 0.564%, limit 2%
   * - power intent, flow check
     - pass

Not run here: ``signoff run --release``, and the integration run on a
clean clone. The one open item is global routing overflow (54 tracks in
the partition, 28 at the top), which the detailed router clears at both
levels.
