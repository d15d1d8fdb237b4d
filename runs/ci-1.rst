ci-1: the continuous-integration run from a clean clone
=======================================================

``bash .ci/run`` was run on a clean clone of commit 5046e51 with an empty
HOME: 9 steps passed and none failed in 3 min 21 s on this machine.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - synthesized cells
     - 27,457
     - 22,965
   * - standard-cell area after synthesis (um2)
     - 403,103
     - 437,625
   * - placed WNS / TNS (ns), slow corner
     - +0.655 / 0
     - +0.801 / 0
   * - placed cell area (um2)
     - 471,564
     -
   * - utilization
     - 59.4% of 794,216 um2 of free core (target 62%)
     - 500 um windows of the strip from 17% to 73%
   * - outline
     - 1,219.68 x 870 um
     - 4,989 x 1,141 um, 5.69 mm2

The function checks passed as SIGNOFF PARTIAL with the bench open: the run
``raw_envelope`` fails at both levels and stands in ``signoff/pending``. The
top's placed-design check kept two items open (strip windows over 65%, four
clk_core chains of 1,419 to 1,421 flip-flops). The early constraint check
ended SIGNOFF PARTIAL at both levels. No clock tree, hold, routing or power
analysis was run.
