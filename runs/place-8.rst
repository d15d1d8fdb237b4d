place-8: the amplitude flops in the template memories' channel
==============================================================

The netlists came from ``make synth`` at commit 0d504c1, with the strip's
own reset synchronizer and the registered own-correction sum (partition
27,460 cells and 3,600 flip-flops). With the flow of place-7 the partition
placed at -0.59 ns on seed 1, TNS -25.3 ns, where the previous netlist had
placed at +0.21 ns. All 56 failing endpoints had the same start::

    strip[*].u_strip.u_splitter -> strip[*].u_strip.u_splitter
       -0.590  strip[0].u_strip.u_splitter.data_amplitude[6]$_DFF_PP0_/Q  ->  strip[0].u_strip.u_splitter.correction[1][13]$_DFF_PP0_/D

Cause
-----

The lower template memory stands at y = 147.4 to 211.8 um (MX, pins facing
north), and the region of its read-data logic fills the channel above it
from 216.8 to 388.1 um. The region was built forward from the read-data
flops, so it held the multiply and the correction flops but not the
amplitude register that feeds the multiply from the side. A region keeps
every cell that is not a member out of its box, so global placement had to
put ``data_amplitude`` of strip 0 outside the channel. Five bits went below
the memory and seven above the upper memory, next to the slot registers
that they are fetched from::

    data_amplitude[0:4]     x 656 to 1,087 um   y 109 to 129 um
    data_amplitude[5:11]    x 600 to 898 um     y 475 to 499 um
    correction (strip 0)    x 841 to 1,192 um   y 287 to 374 um

Each bit drives 4 lanes of multiply in the channel, so every bit crossed a
memory. Strip 1 was not hit, since its slot registers stand west of the
channel, where the region ends and the amplitude flops could sit against
it.

Fix
---

* The region also takes every cell whose loads all lie in the read-data
  logic, and the flops at which that search ends: the amplitude register
  and the gates that encode it for the multiply (280 to 300 cells a strip,
  7,169 in the region). The fetch multiplexer in front of the amplitude
  register stays out, because its output ends on a flop. The channel grows
  from 177.7 to 189.0 um and the outline narrows to 1,219.68 x 870 um.
* Timing is repaired once more after detailed placement. On seed 3,
  legalization and the wire-length pass undid the buffering of one memory
  address wire, and ``word`` to ``memory_addr`` went from +0.81 ns at the
  end of repair to -0.28 ns at the end of the stage.
* The seed of global placement is a make variable (``LAYOUT_SEED``, 1 by
  default) that also reaches the incremental placement after stitching and
  counts in the stage checksums. Seed 1 given explicitly gives the same
  result as the unseeded flow.

The amplitude register of strip 0 now stands at x = 768 to 830 um,
y = 257 to 382 um, among its multipliers.

.. list-table::
   :header-rows: 1

   * - seed
     - flow of place-7
     - region only
     - place-8
   * - 1
     - -0.59 / -25.3
     - +0.66 / 0
     - +0.66 / 0
   * - 2
     - not run
     - +0.64 / 0
     - +0.64 / 0
   * - 3
     - not run
     - -0.28 / -0.28
     - +0.77 / 0

WNS / TNS in ns at the slow corner. The top, placed on seed 1 with the
partition views of seed 1, went from +0.42 ns (commit 56e8bcb) to +0.76 ns
with no failing endpoint. Its outline is 4,988.72 x 1,140.82 um.

Checks
------

``make layout-check`` passes every item at the partition. The top passes
all but the two pending rows: strip windows of up to 73% (1,500 to
3,500 um) and four clk_core chains of 1,419 to 1,421 flops.
``make layout-check-bad`` still refuses the partition with its first memory
turned upside down.

Not checked
-----------

No clock tree, hold or routing, and no early sign-off. Seeds 4 and 5 and
the top on other seeds were not run. The pictures in ``doc/figures`` are
still those of place-7.
