eco-1: release 1.1 as an ECO on route-13
========================================

eco-1 is the ECO stage of release 1.1 at both levels, at four threads, on
release 1.0's layouts (route-13) rebuilt in ``build/start``. Both rebuilt
starts matched route-13's checksums (``runs/route-13.sha256``) in every
run. The figures below are the flow's, setup at the slow corner and hold
at the fast one. The partition's ECO adds only spares and came out the
same in every run. The top's patch took fifteen layouts of the top alone,
10 to 25 minutes each, before its timing matched release 1.0's.

.. list-table:: the ECO's figures (last run, commit eef2fd1)
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - changed registers
     - none
     - 16 (``misc_read[15:0]``)
   * - cells of the read term, tie cells of ``REVISION``
     -
     - 24, 32 (16 abutting pairs)
   * - cells of release 1.0 removed
     - 0
     - 0
   * - spares and their tie cells
     - 226 and 226 (28 clusters, 30 single spares)
     - 456 and 456 (65 clusters, 1 single spare)
   * - spare area, share of cell area
     - 5,383 um2, 1.09%
     - 10,286 um2, 1.71%
   * - farthest placed cell from a spare of some kind
     - 149.6 um
     - 147.4 um
   * - fillers that new cells displaced
     - 570
     - 1,129
   * - nets with other pins, wires destroyed and routed again
     - 0 (the tie nets are new)
     - 31
   * - detailed route, violations at the end
     - 0
     - 0
   * - setup, hold after the routed repair
     - +0.388 ns, +0.104 ns (release 1.0 +0.398, +0.104)
     - +0.504 ns, +0.118 ns (release 1.0 +0.507, +0.118)

The top's patch
---------------

The changed registers are those of the resynthesized netlist whose fan-in
reaches the new tie cells: bits 15:0 of ``misc_read``. The first thirteen
top layouts copied each changed register's whole data cone from the
resynthesized netlist (252 cells, 220 cells of the old cones removed), and
the last two patched by difference. Release 1.0 read 0 at 0x00E, so each
bit keeps its routed cone and ORs in read enable, address 0x00E and its
tie cell. Equivalence with the resynthesized netlist proves it (``make
equiv`` and the sign-off command's equiv).

.. list-table:: the top's layouts
   :header-rows: 1

   * - layouts
     - change
     - setup after the routed repair
   * - 1
     - cone copied, each cell at the middle of its pins, as synthesis sized it
     - -5.05 ns (-11.6 routed)
   * - 2
     - the patch repaired on the placement's estimate, the start's cells held
     - -1.32 ns, on a hit-buffer path of release 1.0 that the repair had
       buffered
   * - 3
     - the start's nets held as well
     - +0.342 ns, but sign-off -0.004 ns from ``tpl_data_low[11]`` to
       ``u_group3``, a start net that the cone's wires loaded
   * - 4 to 11
     - tap buffers on the start nets into the cone, the cone gathered at
       the registers or spread between its sources, a second repair on the
       global routes, other aims of the routed repair
     - -0.52 to +0.31 ns; at +0.233 ns sign-off read -0.102 ns on the
       patch's own paths
   * - 12 and 13
     - taps only on nets that reach a partition or a port, then on all
     - +0.101 ns (a path of release 1.0 from an address register into a
       bank 0.4 ns slower for the cone's load on that register), +0.185 ns
   * - 14
     - patch by difference, the decode beside the changed registers
     - -0.144 ns, the address registers driving the decode 700 um away
   * - 15
     - the decode beside the address registers
     - +0.504 ns

The gathered cone left 46 to 164 detailed-route violations after 40
iterations in the crowded register block, and that run was stopped. The
first cone copies also failed sign-off on names: instance names with
brackets must be stored escaped, as the netlist reader stores them, and a
cell and a net may not share a name.

The repairs of the patch run with every cell and net of release 1.0 held
and aim at the level's own setup margin (0.5 ns at the top), because
sign-off read the copied cones' paths about 0.33 ns later than the
router's extraction. The copy of whole cones stays in the patch script
(``--method cone``) but is not used.

Not checked here
----------------

The incremental global route left an overflow of 24 tracks on the 522
nets it routed, before its passes around the congestion, and no final
figure of its own. Release 1.0's global-route overflow (54 and 28 tracks,
route-13) stays open. The detailed router finished both levels with no
violation.
