place-6: repeaters along the top's strip and a band for the hub
===============================================================

The netlists came from ``make synth`` at commit d7cb078 (RTL of ff38e3f):
the top has 22,738 cells and 5,542 flip-flops after the hub was trimmed,
and the register, template and BIST broadcasts are registered again above
each group. The partition views are those of place-5. With the flow of
place-5 the top placed at -5.38 ns, TNS -101 ns.

Broadcasts
----------

The worst paths ran from the west end to the stages above ``u_group3``.
Repair had strung each of these nets through small buffers that ran back
and forth along the strip, for 6.7 ns of buffers where the best wire takes
0.57 ns::

    u_mbist_ctrl.bist_addr[5]/Q         185.3   0.75
    load_slew101706/X                   723.4   1.31
    load_slew101711/X                  2156.2   2.74
    load_slew101705/X                  2866.6   4.78
    load_slew101704/X                   199.7   7.59
    load_slew101708/X                  3397.4  10.15
    boundary[3].bist_addr_reg[5]/D     4401.1  10.70   slack -5.06

Two things caused it. Repair had no limit on wire length, so a net of
4 mm with loads at both ends got one chain that doubled back. The strip's
regions were still in force during repair, and a buffer that fell inside a
region it did not belong to was moved out of it, often far along the strip.
Repair now cuts nets every 400 um, and the regions guide global placement
only, as in the partition.

Hub and strip
-------------

The hub span held 81% of the hub's cells (90% required) and the worst
500 um window reached 84%. The pin placer had put all 52 trigger and
readout pins between 1,100 and 1,270 um, at the west end of the span, and
the hub followed them, since only the check held it to its span. The
trigger pins now stand beside the west end of the hit-buffer memories and
the readout pins beside their east end, and the hub takes a band along the
north edge of its span, as deep as its cells need at 60%. The band also
ends with global placement.

Repair adds 18% to the strip's cells (mostly slew buffers, 56,000 um2, and
repeaters, 9,500 um2), where the floorplan allowed 8%, and global
placement packed the strip to 72% before that. The strip is now sized for
the growth that was measured (253 um tall, 4.41:1) and spread to 60%.

.. list-table::
   :header-rows: 1

   * - step
     - WNS / TNS (ns)
     - worst window
     - hub in span
   * - flow of place-5
     - -5.38 / -101
     -
     -
   * - nets cut every 400 um
     - -2.50 / -45
     -
     -
   * - regions for global placement only
     - -0.98 / -31
     - 84%
     - 81%
   * - north pins beside the memories
     - -1.05 / -17
     - 75%
     - 60%
   * - hub band
     - -1.32 / -24
     - 84%
     - over 90%
   * - strip sized for 18%, spread to 60% (place-6)
     - -0.74 / -39
     - 73%
     - 99.9%

Two trials were not kept. With both pin groups at the east end of the
memories the trigger matcher still split into two halves, one at each end
(-1.45 ns), and higher repair effort gave -1.51 ns with many more reset
paths failing.

Failing paths
-------------

::

    port test_mode                u_group3/rst_n                 2   -0.740
    u_power_seq                   port test_scan_out            17   -0.520
    u_hit_buffer                  u_trigger_matcher            202   -0.490
    u_raw_collect                 u_raw_collect                  4   -0.100

* ``test_mode`` reaches ``u_group3/rst_n`` through the bypass multiplexer of
  the group's reset synchronizer, 3.8 mm from the west pins. Only the
  ``bist`` mode leaves ``test_mode`` free; ``func`` and ``standby`` hold it
  at 0 and ``shift`` runs at 40 ns.
* ``u_power_seq.clamped`` reaches the scan outputs of groups 2 and 3
  through their clamps, and ``test_scan_out`` stands at the west edge with
  2.5 ns of output delay.
* ``u_hit_buffer.port_b_data`` reaches the matcher's item FIFO through
  0.9 ns of compare logic at the west end of the memories and 2 mm of wire
  to the FIFO at their east end. The hub does not fit beside one end of the
  memories, so the matcher is placed in two halves.

Sign-off, early
---------------

Both levels end SIGNOFF PARTIAL with lock, exceptions, sdc and constrained
passing. The budgets that failed in place-3 (``rst_n`` of the partition and
``test_scan_in[28]`` of the top) pass.

Placed-design check
-------------------

The partition passes every item. The top has two items open in
``signoff/pending``: windows of 68% to 73% from 1,500 to 3,500 um, where
the memories leave 111 um of rows below them, and four ``clk_core`` chains
of 1,353 to 1,354 flops (5,415 scan flops, 1,300 a chain at most).

Not checked
-----------

No clock tree, hold or routing at the top, and the top was placed on
seed 1 only. Each stage took under a minute on 6 threads: the partition's
three stages about 25 s, the top's about 55 s with the partition views.
