power-5: standby and whole-run power of release 2.0's signed-off layouts
========================================================================

power-5 measures the layouts of signoff-22 where the sign-off's power check
does not: the top alone in standby, and both levels over the whole workload
run as release 1.2's sign-off read it. The runs were made in signoff-22's
clean clone of 3846c67 after its ``make signoff``::

    make power-standby
    make power-wholerun

Standby
-------

The standby bench ran on the final netlists as in power-1, power-3 and
power-4 and passed::

    WINDOW 10582.000 110582.000 ns
    BENCH PASS
    standby activity: 36923 nets over 100.000 us from 10582.000 ns
    pins without activity, all on spare or tie cells: 456 (0 on ties)

The power split now accepts unannotated pins on tie cells as well as on
spares. On the layout before 3846c67 it stopped on the 283 ties that the
routed repair had left without a load, whose nets the simulator drops. The
final stage now removes those ties, and none is left unannotated.

.. list-table:: the top alone in standby, typical corner (mW)
   :header-rows: 1

   * - class
     - release 1.2 (power-1)
     - signoff-21's layout (power-4)
     - signoff-22's layout
   * - clock tree
     - 9.8003
     - 7.0937
     - 7.0366
   * - registers, clock
     - 32.0936
     - 14.5542
     - 14.5584
   * - registers, data
     - 0.0790
     - 0.0755
     - 0.0789
   * - combinational logic
     - 0.4458
     - 0.4573
     - 0.4380
   * - SRAMs, fill, decap, antenna and tie cells
     - 0.0007
     - 0.0004
     - 0.0004
   * - total
     - 42.4193
     - 22.1811
     - 22.1123

The final layout draws 22.11 mW in standby, 0.91 mW above the target of
21.2 mW. The same gates close in standby as on signoff-21's layout, so the
figure moves by 0.07 mW only, most of it in the clock tree. The largest
units in standby are ``u_hit_buffer`` (5.02 mW with its tree),
``u_trigger_matcher`` (4.54 mW), the cells of the top module itself
(4.29 mW) and ``u_hit_merge``. The target stays missed, as listed in
``signoff/pending`` (power_standby) and the README.

Whole run
---------

.. list-table:: power over the whole workload run, typical corner (mW)
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-19)
     - signoff-21's layout (power-4)
     - signoff-22's layout
   * - each partition
     - 20.05
     - 15.73
     - 15.73
   * - block, four partitions with the top
     - 122.42
     - 85.74
     - 85.65

The partition's run reported::

    PASS  power        3 of 3 items passed, 574 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=15.727

The whole run has ``CTRL.run`` set for 10% of its cycles, so it stands near
the idle power. Release 2.0 draws 36.77 mW less there than release 1.2,
and 33.24 mW less while running (244.41 against 277.65 mW). No target is
set on this figure.
