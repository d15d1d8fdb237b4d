place-7: flops at the partition pins, test_mode at the shift period
===================================================================

Both levels were built from a clean clone of commit dd05430 with
``make synth layout layout-check layout-check-bad layout-early
layout-figures``, in 1 min 7 s up to the checks on 6 threads. The top now
has 22,940 cells and 5,680 flip-flops, with the raw requests registered
again above each group.

Changes
-------

* ``test_mode`` is bounded to the 40 ns shift period at both levels, as
  ``test_scan_en`` is. It changes only between modes with the clocks
  stopped, and one functional period asked it to reach the reset pin of
  ``u_group3`` within 2 ns (-0.74 ns in place-6).
* The top's flops that drive only a partition pin stand beside that pin
  before global placement: each group's reset synchronizer and the template
  and BIST stages above it, 93 flops a group. The partition's input budgets
  count on these flops being at its pins.
* Flops at macro pins stay held through detailed placement, with two free
  sites after each. Released before legalization, read-data flops moved up
  to 81 um away from their pins, and one ring-buffer flop failed the
  placed-design check.

.. list-table::
   :header-rows: 1

   * - figure
     - place-6
     - place-7
   * - partition WNS / TNS (ns)
     - +0.32 / 0
     - +0.21 / 0
   * - top WNS / TNS (ns)
     - -0.74 / -38.6
     - -0.62 / -6.6
   * - failing endpoints at the top
     - 225
     - 22
   * - worst strip window
     - 73%
     - 76%
   * - top outline (um)
     - 4,998.32 x 1,133.26
     - 4,998.32 x 1,137.04

Failing paths
-------------

No functional path of either level fails. At the top::

    port rst_core_n               u_group[*]/rst_n               3   -0.620
    u_power_seq                   port test_scan_out            12   -0.610
    port test_scan_in             u_group3/test_scan_in          4   -0.400
    u_group2                      port test_scan_out             2   -0.190
    boundary[3].u_group_reset     u_group3/rst_n                 1   -0.100

* ``rst_core_n`` reaches each group's ``rst_n`` through the bypass of the
  group's reset synchronizer, which only ``test_mode`` selects. The group
  pin leaves 2.4 ns of the 6.25 ns bound, since the group's reset tree
  takes the rest.
* ``u_power_seq.clamped`` crosses to the clamps of groups 2 and 3 and back
  to ``test_scan_out`` at the west edge, which keeps 2.5 ns for the tester
  (7.4 mm of wire in 3.75 ns).
* The scan inputs of ``u_group3`` come from the west edge with 2.5 ns of
  input delay, 3.8 mm away.

These are timed at the functional period only because the ``bist`` mode
leaves ``test_mode`` free and the scan ports keep 40% of 6.25 ns outside
the ``shift`` mode. In ``func`` and ``standby`` the bypass is closed, and
in ``shift`` the period is 40 ns.

Seeds
-----

The partition's spread over seeds of global placement came back with this
netlist (the ``test_mode`` bound changed synthesis too):

.. list-table::
   :header-rows: 1

   * - seed
     - WNS (ns)
     - TNS (ns)
     - worst units
   * - 1
     - +0.21
     - 0
     -
   * - 2
     - -0.28
     - -13.4
     - ``rst_n`` to the splitters (recovery)
   * - 3
     - +0.45
     - 0
     -
   * - 4
     - -0.79
     - -36.9
     - ``rst_n`` to the splitters (recovery)
   * - 5
     - -0.88
     - -32.2
     - ``correction`` to the feature unit

The read-data paths no longer fail on any seed. On seed 4 the reset of the
memory input flops at the east end of the channel runs through 47 buffers
(4.9 ns, 2,273 um of wire for 1,320 um of distance), because repair builds
the tree of ``rst_n`` for 3,558 flops from one pin. Both units that fail are
RTL paths that cross the partition in one cycle: the release of ``rst_n``
to flops 1.3 mm from the pin, and the 3.3 ns after ``correction`` to
``record_sum``, whose last lane stands 800 um east of the strip logic.

Checks
------

The partition passes every item of the placed-design check. The top passes
all but the two rows of ``signoff/pending``: windows of up to 76% under the
hit-buffer memories, and four chains of 1,386 to 1,389 flops. The check
refuses the partition with its first memory turned upside down. Early
sign-off ends SIGNOFF PARTIAL at both levels, with exceptions, sdc and
constrained passing.

``doc/figures/fex_group_placed.png`` and ``doc/figures/noatak_fex_placed.png``
were drawn from this run by ``make layout-figures``.

Not checked
-----------

No clock tree, hold or routing. The top was placed on seed 1 only.
