route-13: overflow, views from sign-off's extraction, SDC per corner
====================================================================

route-13 is the layout of commit b0cac09 at both levels, at four threads.
Five partition layouts and eight top layouts of about four minutes each
were read at global routing before it. The figures below are the flow's,
setup at the slow corner and hold at the fast one.

Global routing overflow at the top
----------------------------------

In route-12 the top overflowed by 3,009 tracks, nearly all horizontal, in
x = 2,000 to 2,500 um and y = 800 to 1,050 um, below the west hit-buffer
memory. 1,137 nets crossed the cut at x = 2,350 um within the strip (hit
buffer 281, register block 224, hit merge 143, trigger matcher 73), and
with the memories side by side only the 245 um of strip below them carried
them on Metal3 and Metal5. Congestion report lines were of this kind::

    violation type: Horizontal congestion
        comment: capacity:21 usage:26 congestion:5
        bbox = (2349.9000, 850.5000) - (2356.2000, 856.8000)

The memories now stand 1,000 um apart about the middle of the strip, so
the hub between them has the strip's full height. With a gap of 700 um the
overflow fell to 709 tracks, still below the west memory. The strip's
cells stand at about a third of its area, so the global router's reserve
on Metal3 and Metal5 was lowered from 0.15 to 0.05, which took the
remainder to 28 tracks. Gaps of 700, 850 and 1,200 um with the same
reserves gave 102 to 203 tracks, and a region density of 0.5 for the hub
gave 473 (on route-12's partition).

The routed repair stopped once with setup 1.3 ns short (RCX-0970, setup
too far from its target for new wires to pay) on the scan inputs into
``u_group2`` and the register writes to ``u_cfg_regs.bank[3]``, both
strung along the strip. It now routes a round for any gain, and reached
+0.507 ns in five rounds.

Global routing overflow in the partition
----------------------------------------

The partition's 274 tracks of route-12 lay in the 22 um channel east of
the memory column (vertical, Metal2 and Metal4) and at the west end of the
ring buffer's memory (horizontal). The channel is now 30 um wide and the
reserve on Metal2 and Metal3 was lowered from 0.55 and 0.3 to 0.45 and
0.15, since the detailed router had closed route-12 with no violation. The
54 tracks left lie at the ring memory's west end, in the 36 um band above
it and at the mouth of the gap below it. Moving height to that band
(gap shares) or a deeper, sparser mouth screen gave 98 to 118 tracks.

.. list-table:: overflow by layer after repair, tracks
   :header-rows: 1

   * - layer
     - fex_group route-12
     - fex_group route-13
     - noatak_fex route-12
     - noatak_fex route-13
   * - Metal2
     - 152
     - 3
     - 48
     - 0
   * - Metal3
     - 51
     - 10
     - 836
     - 4
   * - Metal4
     - 22
     - 2
     - 16
     - 1
   * - Metal5
     - 49
     - 39
     - 2,006
     - 23
   * - TopMetal1
     -
     -
     - 103
     - 0
   * - total
     - 274
     - 54
     - 3,009
     - 28

Detailed routing ends with no violation at both levels.

.. list-table:: flow figures of route-13
   :header-rows: 1

   * - level
     - setup WNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
   * - ``fex_group``
     - +0.398
     - +0.104
     - 54
     - 0
   * - ``noatak_fex``
     - +0.507
     - +0.118
     - 28
     - 0

Views and constraints
---------------------

The partition's views are now written from sign-off's extraction of the
routed partition, one corner a session. Written from the flow's own
extraction scaled by corner, they read the partition's inputs up to 37 ps
later than flat timing (route-12, standby, slow corner); from sign-off's
they came within 14 ps.

The boundary check compared the worst slack through each partition pin.
That slack also holds the top's port budgets, whose reference register is
the one nearest the mean clock arrival: flat timing counts the
partitions' registers in that mean and the view run cannot, which moved
the scan outputs' slack by up to 0.236 ns with no fault in the view. The
check now judges each pin by what the view decides there, the arrival at
an output and the required time at an input. ``rst_n`` and ``bist_en`` in
shift mode are bounded with ``-ignore_clock_latency``, which a view's
arcs, measured through the partition's own clock tree, cannot follow, so
they are judged by flat slack alone. On route-12 every other pin came
within 15 ps in every mode at both corners.

The handed-over SDC of the top differed by 22 ps from the project's
constraints in one shift-mode figure, because one file served all corners
and its reference registers were chosen with the three corners loaded. It
is now written for each mode and corner, from a session with that corner
alone, as sign-off times each corner. The partition's 18 figures then
agreed exactly.

Not done here: overflow to zero at either level. The remaining tracks
and their places are stated above.
