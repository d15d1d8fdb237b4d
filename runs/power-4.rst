power-4: standby and whole-run power of release 2.0's final layouts
===================================================================

power-4 measures release 2.0's final layouts, those of signoff-21, where
the sign-off's power check does not: the top alone in standby, and both
levels over the whole workload run as release 1.2's sign-off read it. The
runs were made on a worktree of 08d50f9 whose layouts equal signoff-21's
(the same final DEF at both levels), after its own sign-off of both
levels. The commands were::

    make power-standby
    make power-wholerun

``make power-wholerun`` (``mk/power_wholerun.mk``, added after the release
commit) writes copies of both sign-off configurations without the power
window into ``build/power/wholerun`` and runs the sign-off's power check
alone on each. A run of one check does not say PASS, so the top takes the
partition's figure through ``power.macro_mw`` rather than from the
partition's report.

Standby
-------

The standby bench ran on the final netlists as in power-1 and power-3 and
passed::

    WINDOW 10582.000 110582.000 ns
    BENCH PASS
    standby activity: 37150 nets over 100.000 us from 10582.000 ns

.. list-table:: the top alone in standby, typical corner (mW)
   :header-rows: 1

   * - class
     - release 1.2 (power-1)
     - release 2.0, fab5d48 (power-3)
     - release 2.0, final
   * - clock tree
     - 9.8003
     - 6.4725
     - 7.0937
   * - registers, clock
     - 32.0936
     - 14.5542
     - 14.5542
   * - registers, data
     - 0.0790
     - 0.0805
     - 0.0755
   * - combinational logic
     - 0.4458
     - 0.4561
     - 0.4573
   * - SRAMs, fill, decap, antenna and tie cells
     - 0.0007
     - 0.0005
     - 0.0004
   * - total
     - 42.4193
     - 21.5637
     - 22.1811

The final layout draws 22.18 mW in standby, 0.98 mW above the target of
21.2 mW. The registers' share equals power-3's to the microwatt, since the
same gates close in standby. The clock tree draws 0.62 mW more than on
power-3's layout, which was not traced to cells. The rest of the gap is
the 1,120 flops left on the free clock (design review, finding C16). The
largest units in standby are ``u_hit_buffer`` (4.97 mW with its tree),
``u_trigger_matcher`` (4.44 mW), the cells of the top module itself
(4.27 mW) and ``u_hit_merge`` (3.18 mW).

Three attempts at the target were made. Release 2.0's 25 gates gave
21.56 mW on power-3's layout and 22.18 mW on the final one. Gates on the
boundary's 352 data flops, enabled by ``input != bank``, would have
stopped them in standby as well, but the top with them did not lay out
within the outline and closed (``runs/signoff-21.rst``, trials D, E and
F). The target stays missed, listed in the README.

Whole run
---------

.. list-table:: power over the whole workload run, typical corner (mW)
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-19)
     - release 2.0
   * - each partition
     - 20.05
     - 15.73
   * - block, four partitions with the top
     - 122.42
     - 85.74

The partition's run reported::

    PASS  power        3 of 3 items passed, 682 s
            note: activity comes from a run without cell delays, so glitch power is left out
    figures: power_mw=15.73

The whole run has ``CTRL.run`` set for 10% of its cycles, so it stands near
the idle power. Release 2.0 draws 36.7 mW less there, more than the
33.1 mW less while running (244.58 against 277.65 mW). No target is set on
this figure.
