power-2: the sign-off's power window at the running part of the workload
=========================================================================

power-2 sets the power window of the sign-off's ``power`` and ``ir`` checks
to the part of the workload run in which the block runs, at both levels, and
takes release 1.2's baseline there. The window opens as ``CTRL.run`` rises
and closes as the last frame leaves the readout link. It stands as
``power.from_ns`` and ``power.to_ns`` in ``signoff/fex_group.toml`` and
``signoff/noatak_fex_power.toml``, which fab5d48 commits on the mainline. The sign-off runs
were made on release 1.2's final layouts in the development build, whose
final DEF and netlists equal ``runs/release-1.2.sha256``, from a checkout of
0a2cd71 with that window in place, and the window check at 8c10314. The
commands were::

    signoff run signoff/fex_group.toml --only power --out build/sg-power-group-whole
    signoff run signoff/fex_group.toml --only power,ir,lvs --out build/sg-base-group
    signoff run signoff/noatak_fex.toml --only power,ir --out build/sg-base-top
    make ir-check POWER_DIR=build/power/window_base IR_GROUP_POWER=build/sg-base-group/power/instances.tsv \
      IR_TOP_POWER=build/sg-base-top/power/instances.tsv
    make power-window-check
    make power-window-check-bad
    signoff run signoff/fex_group.toml --only power --record --out build/sg-record-group
    signoff run signoff/noatak_fex.toml --only power --record --out build/sg-record-top

The partition's run takes ``lvs`` as well because the top's power check
counts each partition with the power of the partition's own run, and finds
that run by the digest of the partition's GDS, which only a check that reads
the GDS records. Without it the top's run noted ``the power of fex_group is
only what Liberty and power.macro_mw state`` and gave each partition 0 mW.
The window check read both runs from ``build/signoff/fex_group`` and
``build/signoff/noatak_fex``, which were links to these two folders.

How the sign-off simulates the workload
----------------------------------------

The first run above, without a window, shows how the power check builds its
activity. It flattens the level's exported netlist (``layout/final.v``) into
``activity/flat.sv`` with probes on its nets, compiles it with the rest of
the design's RTL and the testbench in Verilator, two states, and runs bench
test ``workload`` with ``+verilator+seed+1 +test=workload +period_ns=6.25``.
The probes count transitions and time at 1 in the run itself, and
``activity/activity.tcl`` holds only a density and a duty for each pin, with
no times. At the partition's level the top is RTL and the four partitions
are the netlist, and at the top's level the top is the netlist and the
partitions are RTL. ``activity/run.log`` keeps the bench's lines and the
probes' summaries::

    test workload seed 1 period 6.250 ns
    FIGURE hit_records_per_kcycle 347
    BENCH PASS
    SIGNOFF reset 700362.500 701871.875

The partition's reset is released at 701,871.875 - 700,362.5 = 1,509.375 ns,
and the run ends at 701,871.875 ns. With a window set, the same run is
passed ``+so_from_ns`` and ``+so_to_ns``, and transitions count when
``from_ns < t <= to_ns``.

The window of each level
------------------------

The power study's netlist run in the project's four-state simulator
(power-1) saw ``run`` rise at 631,865.625 ns. The same bench in that
simulator, on the top's RTL with the partitions' netlist and on the top's
netlist with the partitions' RTL, releases the partition's reset at
1,503.125 ns and ends at 701,865.625 ns, one ``clk_core`` cycle ahead of the
sign-off's run at both ends. The bench draws the phase of ``clk_hk`` from
``$urandom`` after seeding it with the seed, and the two simulators draw
different numbers. With ``+verbose`` the bench prints its register accesses
at 1.5 ns modulo 50 ns in Verilator and at 44.3 ns in the four-state
simulator. Every register access, and so the whole run, moves with that
phase.

The window therefore comes from the workload run in Verilator with the
sign-off's options and seed. That run with the partition's routed netlist
and the kit's cell models fails the bench (``BENCH FAIL no reg_ack for write
of 005``), so it runs on the RTL, and a probe bound into ``noatak_fex`` prints ``run``,
``ro_valid`` and 19 signals of ``u_group0`` from the rise of ``run``::

    CTRL.run rises at 631871.875 ns and stays set to 701871.875 ns, the run ends at 701871.875 ns
    ro_valid rises 248 times after that and falls for the last time at 699903.125 ns

The run ends where the sign-off's runs of both levels end. ``run`` rises at
the ``clk_core`` edge at 631,871.875 ns and stays set to the end of the run.
``ro_valid`` falls at the edge that takes the last frame's trailer, and the
last 1,968.75 ns have no frame on the link.

.. list-table:: power window of each level
   :header-rows: 1

   * - level
     - ``from_ns``
     - ``to_ns``
     - length
   * - ``fex_group``
     - 631,871.875
     - 699,903.125
     - 68,031.25 ns, 10,885 cycles
   * - ``noatak_fex``
     - 631,871.875
     - 699,903.125
     - 68,031.25 ns, 10,885 cycles

Both levels have the same times. The sign-off noted ``activity is counted
from 631872 to 699903 ns of the run's 701872`` at each level, and its
``workload_ns`` is 68,031.25 ns.

The window check
----------------

``make power-window-check`` runs the workload as above, then for each
level reads the window from the level's configuration and its includes and
fails when ``CTRL.run`` is clear anywhere in the window, when it rises
before the window opens, when ``ro_valid`` falls after the window closes, or
when the window closes later than that fall. It then holds its own run to
the sign-off's run of the level. The sign-off's ``workload_ns`` must equal
the window's length, and inside the window every tied pin of the sign-off's
activity must show the transitions and duty of the check's run (duty within
1e-5). The ties are the 16 bits of ``ts_time``, which count every cycle from
the core reset, with ``hit_valid``, ``raw_req_valid`` and ``raw_word_valid``
at the partition, and at the top the same pins of ``u_group0`` with
``ro_valid`` and the output of ``u_cfg_regs.run$_DFFE_PP0P_``. The check
reads only the sign-off's ``report.json`` and ``activity/activity.tcl`` of
each level, and the sources. It took 3 minutes 20 seconds from an empty
folder, 189 s of it to build the run::

    fex_group: window 631871.875 to 699903.125 ns (10885.00 cycles of clk_core) in signoff/fex_group.toml
    fex_group: the sign-off's power run counts 68031.250 ns, and 19 of 19 signals have its activity in the window
    PASS  fex_group: the window is the running part, from the rise of CTRL.run to the last frame on the link
    noatak_fex: window 631871.875 to 699903.125 ns (10885.00 cycles of clk_core) in signoff/noatak_fex_power.toml
    noatak_fex: the sign-off's power run counts 68031.250 ns, and 20 of 20 signals have its activity in the window
    PASS  noatak_fex: the window is the running part, from the rise of CTRL.run to the last frame on the link

A window one cycle late against the same activity fails on 10 of the time
stamp bits, for example ``ts_time[0]: the sign-off counts 10885 transitions
at duty 0.499954 in the window, this run 10885 at 0.500046``, so the ties
place the window in the sign-off's run to the cycle. The four-state
simulator's times, one cycle early, fail as ``CTRL.run is clear from
631865.625 to 631871.875 ns, inside the window``.

``make power-window-check-bad`` moves both windows 1 us early and sees the
check refuse them::

    FAIL  fex_group: CTRL.run is clear from 630871.875 to 631871.875 ns, inside the window
    FAIL  fex_group: a frame is on the link until 699903.125 ns, 160.00 cycles after the window closes at 698903.125 ns
    FAIL  noatak_fex: CTRL.run is clear from 630871.875 to 631871.875 ns, inside the window
    FAIL  noatak_fex: a frame is on the link until 699903.125 ns, 160.00 cycles after the window closes at 698903.125 ns
    FAIL  noatak_fex: u_cfg_regs.run$_DFFE_PP0P_.Q: the sign-off counts 0 transitions at duty 1.000000 in the window, this run 1 at 0.985301

The bad target fails when the check accepts a moved window or does not
give both messages, and it failed in both ways when the shift was set to 0.

Baseline of release 1.2
-----------------------

.. list-table:: power of release 1.2, typical corner (mW)
   :header-rows: 1

   * - figure
     - running window (power-2)
     - whole run (signoff-19)
     - running, power-1's window
   * - partition ``fex_group``, each
     - 56.948
     - 20.052
     - 56.34
   * - the top's own cells
     - 49.861
     - 42.218
     - 49.46
   * - block ``noatak_fex``
     - 277.652
     - 122.424
     - 274.81

The top's own figure is the top's instance table without the partitions,
277.652 - 4 x 56.948 mW, and includes the hit buffer's SRAMs. The
whole-run figures carry no target. The standby baseline is power-1's
42.42 mW for the top alone with ``VDD_SW`` off. The top's run reported::

    PASS  power        4 of 4 items passed, 373 s
            note: activity is counted from 631872 to 699903 ns of the run's 701872
            note: each fex_group counts with the 56.95 mW of its own run
    PASS  ir           3 of 3 items passed, 523 s
    figures: power_mw=277.65

By the sign-off's classes the partition draws 9.721 mW of clock, 27.628 mW
sequential, 8.580 mW combinational and 11.019 mW in its SRAMs. The top
draws 12.725, 27.490 and 3.779 mW in the first three, and 233.658 mW in
macros, the four partitions with its own SRAMs.

The partition draws 1.1% more and the top's cells 0.8% more than power-1's
running figures, which came from another simulator's run one cycle earlier,
counted per net and split in OpenROAD.

.. list-table:: the sign-off's IR drop in the running window, against the locked bars
   :header-rows: 1

   * - level
     - rail
     - drop
     - bar
     - worst point
   * - ``fex_group``
     - ``VDD_SW``
     - 1.52 mV, 0.127%
     - 0.4%
     - ``strip[1].u_strip.u_feature.u_cf_timer._3622_``
   * - ``fex_group``
     - ``VSS``
     - 1.28 mV, 0.106%
     - 0.4%
     - ``clkbuf_2_0_0_clk_core``
   * - ``noatak_fex``
     - ``VDD_AON``
     - 4.49 mV, 0.375%
     - 1.2%
     - ``fanout117011``
   * - ``noatak_fex``
     - ``VDD_SW``
     - 6.89 mV, 0.574%
     - 1.2%
     - ``u_group1``
   * - ``noatak_fex``
     - ``VSS``
     - 13.3 mV, 1.111%
     - 1.2%
     - ``clkbuf_0_clk_core`` at (2,753.5, 0.43) um

Every rail passes. The top's ``VSS`` keeps 0.089 points, 7% of its bar, at
the south edge point of design review finding C18. In signoff-19 the whole
run gave 0.080% for the partition and 0.420% for the top against 0.8% a
level.

The project's IR check, both levels added at 1.25 times the power and held
to 2%, ran on the sign-off's instance tables of the window (``make
ir-check`` with those tables, not ``make power-window-ir``) in 62 s::

    power at 1.25 times the workload: top 347.07 mW, fex_group 71.18 mW each
    PASS  VDD_AON: 0.491% of 1.2 V with the levels added
    PASS  VDD_SW: 1.147% of 1.2 V with the levels added
    PASS  VSS: 1.480% of 1.2 V with the levels added

``make power-window-ir`` in power-1 gave 0.487%, 1.136% and 1.466%.

.. list-table:: run times
   :header-rows: 1

   * - step
     - time
   * - partition, ``power`` without a window
     - 8 min 7 s
   * - partition, ``power``, ``ir`` and ``lvs``
     - 11 min 43 s
   * - top, ``power`` and ``ir``
     - 8 min 46 s
   * - the project's IR check
     - 62 s
   * - window check from an empty folder, and its bad target
     - 3 min 20 s and 1 s
   * - both recording runs, one after the other
     - 15 min 54 s

Not checked
-----------

The check's run is the RTL in Verilator, not each level's netlist. The
netlists stand in only through the sign-off's activity, which the ties
compare in the window: ports of the partition at its level, and at the top
the link, ``run`` and the pins of ``u_group0``. The failure of the kit's
cell models in Verilator was not traced.

The sign-off's ``power_mw`` moves from 20.052 to 56.948 mW and from
122.424 to 277.652 mW. The last two runs wrote these into
``runs/signoff.csv`` (56.9477 and 277.652), so that the ``record`` check of
a whole sign-off compares against the window. No whole sign-off was run,
and ``make signoff`` does not yet run the window check. The project's own
power figures (``make power-study``, ``make power-window``) still split the
whole run and power-1's window, one cycle early. No other corner was run.
