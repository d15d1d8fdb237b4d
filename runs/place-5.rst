place-5: the partition's read-data logic kept in its pin channel
================================================================

The netlists came from ``make synth`` at commit 3be70a1, with the template
memory inputs driven straight from flops and a BIST flop set for each
memory. With the flow of place-4 the partition placed at -2.46 ns on seed 1
(the previous record gave -8.50 and -1.59 ns for seeds 1 and 2 at commit
f8a6445). Two paths set it::

    u_bist.template_memory[0].background   A_BIST_DIN[58]   -2.46   10 buf_1 along y = 166
    strip[1].u_strip.u_splitter.read_data[26]  correction[1][12]  -1.84

Cause
-----

The read-data flops were held by placement regions that filled the 80 um
channel between the two template memories. A region keeps every other cell
out, so the multiply logic that the read data feeds could not go into the
channel. It went below the lower memory in both strips (34,000 um2 of
logic each, median y of 87 um, where the channel runs from 247 to 320 um),
and every bit crossed a memory on its way::

    read_data[26]/Q        731.0 313.7   0.83
    rebuffer51023/Y        747.4 396.9   2.05
    rebuffer51022/Y        678.7 121.0   3.09
    _06882_/Y              670.1 117.2   4.66   (multiply)
    correction[1][12]/D    513.6 139.9   7.53   slack -1.84

Which side of the memories the logic took depended on the seed, and so did
the slack. The flops were also moved to their pins only after placement, so
the placer never saw where they would stand. The BIST flops had no place of
their own, and repair strung each background net through ten small buffers
below the memory, away from its pins.

Fix
---

* Every flop that takes a memory's read data, or drives only that memory's
  pins, is placed beside its pins before global placement and held there
  through repair (``scripts/macro_flops.py``). The BIST operation and
  background flops now stand at the middle of their memory's pin row.
* The logic between the read-data flops of a facing pair and the next
  flops is guided into the pair's channel by a region. The channel is sized
  from that logic, 62,500 um2 at 60%, which gives 162 um in place of 80 um.
* That region ends with global placement. Held through repair, it pushed
  the buffers of the multiply out of the channel and round the memories
  (-3.62 ns in a trial).

.. list-table::
   :header-rows: 1

   * - figure
     - flow of place-4
     - place-5
   * - WNS / TNS (ns), seed 1
     - -2.46 / -178
     - +0.32 / 0
   * - channel between the template memories (um)
     - 80
     - 162.5

The outline is 1,222.08 x 870 um at 59.4% utilization, and the partition
passes every item of the placed-design check.

Seeds 1 to 5 of global placement, with the settings of this run:

.. list-table::
   :header-rows: 1

   * - seed
     - WNS (ns)
     - TNS (ns)
   * - 1
     - +0.32
     - 0
   * - 2
     - +0.62
     - 0
   * - 3
     - -0.72
     - -18.1
   * - 4
     - +0.62
     - 0
   * - 5
     - +0.36
     - 0

On seed 3 the only failing paths run from ``correction`` to the feature
unit's ``record_sum`` (30 paths). The correction flops of the last lane
stand 800 um east of the strip logic, at their pins, and 3.3 ns of logic
follows them, so the wire west must fit in the rest of the cycle.
``test_scan_en`` no longer fails: the constraints bound it to the 40 ns
shift period (commit aedba66).

Not checked
-----------

No clock tree, hold or detailed routing. A global route of seed 1, with no
repair after it, gave -1.37 ns on ``correction`` to ``record_sum`` (42
paths) and -0.27 ns on read data to ``correction``. With the flops at their
pins but the 80 um channel, the same check gave -1.45 ns on read data to
``correction``, whose wires had to go round the lower memory, although
placement timing showed +0.37 ns.
