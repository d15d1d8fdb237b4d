route-8 and route-9: extraction as sign-off reads it, and a taller strip
=========================================================================

route-8 (commit 3f81b23) extracted with the technology LEF's cut
resistances and let the routed repair aim 0.2 ns above zero. The partition
ended at +0.211 ns setup and +0.100 ns hold in the flow's reading. The top,
with the last trim of its registers, left 11,860 tracks of global routing
overflow, and the detailed router stopped with 44 violations over the west
hit-buffer memory::

    DRT-9910 44 violations are left after 5 rounds; this call does not close the route.
    DRT-9984 Why: the count no longer falls. Cure: fewer wires over blocks
             (most over u_hit_buffer.u_high.u_macro) ...

route-7 had closed the same strip, so the strip was too close to its limit
to close every placement. route-9 (commit 2854e40) sized the strip to 30%
utilization instead of 34%, which makes it 389 um tall and the outline
5,443.76 x 1,229.34 um (6.69 mm2, 4.43:1).

.. list-table:: route-9, the flow's reading, ns
   :header-rows: 1

   * - level
     - global overflow (tracks)
     - router violations
     - setup, slow
     - hold, fast
   * - fex_group
     - 1,218
     - 0
     - +0.211
     - +0.100
   * - noatak_fex
     - 3,924
     - 0
     - +0.252
     - +0.103

The partition's utilization is 60.3% (497,951 um2 of standard cells), the
strip's worst 500 um window 57.9%, and the top's clk_core chains hold 1,244
to 1,246 flops. Sign-off's reading of the partition is in signoff-1.rst
(signoff-5): it misses setup at one endpoint by 0.021 ns, so the flow still
reads that path about 0.23 ns better than sign-off.
