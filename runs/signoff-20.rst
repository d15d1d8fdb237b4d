signoff-20: release 2.0 at both levels
======================================

signoff-20 signs off release 2.0's layouts, built by ``make layout`` from
an empty build in a clean checkout (both levels, spares, views and GDS in
19 minutes, the top laid out again at de4933e in 9 minutes with the layout
inputs of 256a3e0). Each level's sign-off ran with ``--record``, which
wrote its figures into ``runs/signoff.csv``, and every project step of
``make signoff`` ran one by one on the same layouts. ``make signoff`` as
one command from a clean clone and ``signoff run --release`` were not run,
so release 2.0 has no tag. The commands were::

    make layout
    signoff run signoff/fex_group.toml --record -j 8 --out build/signoff/fex_group
    signoff run signoff/noatak_fex.toml --record -j 10 --out build/signoff/noatak_fex
    make STEP              # each project step of make signoff, below

Verdicts
--------

``fex_group``: SIGNOFF PASS, 28 checks passed (record written, not
compared). Setup +0.136 ns, hold +0.059 ns, IR 0.184% at the running power
(bar 0.4%), power 52.56 mW in the window, lines and branches 100% and
99.6%, mutants 93.3% and 80%.

``noatak_fex``: SIGNOFF OPEN, 29 checks passed and the mutant score open
(25 of 30 caught, listed in ``signoff/pending``), record written::

    PASS  slack        93 of 93 items passed, 666 s
    PASS  drc          3 of 3 items passed, 968 s
    PASS  ir           3 of 3 items passed, 1005 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    OPEN  mutants      1 of 2 items passed, 1318 s
    PASS  faults       3 of 3 items passed, 447 s
    SIGNOFF OPEN noatak_fex (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, record

IR at the running power: VSS 1.04%, VDD_SW 0.53%, VDD_AON 0.29% (bar
1.2%). ``make ir-check`` with both levels added at 1.25 times the running
power: VSS 1.361%, VDD_SW 1.083%, VDD_AON 0.394% (limit 2%).

The same layout's timing from ``signoff run signoff/noatak_fex.toml
--only slack,parasitics,electrical``: setup +0.00867 ns, hold +0.094 ns.
The top's own cells draw 34.45 mW in the window (``power/instances.tsv``),
so the block draws 34.45 + 4 x 52.56 = 244.70 mW, 88.1% of release 1.2's
277.65 mW.

Project steps
-------------

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - ``checks`` (utilization listed open, channels, strip windows, scan
       plan, scan shift of every chain of both levels)
     - pass, utilization 63.2% open
   * - ``checks-bad``, ``equiv``, ``equiv-bad``, ``netsim``, ``netsim-bad``,
       ``bench-netlist-counters``, ``bench-counters-old``, ``upf-check``,
       ``upf-check-bad``, ``layout-check``, ``layout-check-bad``,
       ``flow-check``, ``flow-check-bad``, ``handoff``, ``handoff-check``,
       ``handoff-check-bad``, ``view-check``, ``view-check-bad``,
       ``lef-compare``, ``lef-compare-bad``, ``revision-pairs-check``,
       ``revision-pairs-check-bad``, ``clock-arrivals``,
       ``clock-arrivals-bad``, ``flat-boundary``, ``flat-boundary-bad``
     - pass
   * - ``flat-timing``
     - fail: setup -0.028 ns at the slow corner (``test_scan_out[27]``),
       hold -0.017 ns (slow) and -0.046 ns (fast), into
       ``u_reg_port.rdata_hold[21]``'s scan input and
       ``u_trigger_matcher.trigger_in_time`` from the trigger ports
   * - ``power-window-check``
     - pass at both levels on release 2.0's sign-off runs: ``run`` rises
       at 631,871.875 ns and the last frame leaves the link at
       699,903.125 ns, and 19 and 20 of the watched signals match the
       sign-off's activity in the window
   * - ``power-window-check-bad``
     - not run on release 2.0's runs (seen to refuse a moved window on
       release 1.2's in power-2)

Flat timing
-----------

The partition views give the top +0.009 ns of setup and +0.094 ns of hold,
and flat timing of both netlists with sign-off's parasitics reads the
top's scan output 28 ps late and three hold paths of the top up to 46 ps
short. A timing ECO that aimed at 0.1 ns of both on sign-off's extraction
(a48adf1) brought flat hold up but cost the register write path from
``reg_port`` to the channel banks 0.08 ns of setup at sign-off (-0.075 ns),
so it was taken back (de4933e). The misses stay open.

Power and IR
------------

.. list-table:: running window, typical corner (mW)
   :header-rows: 1

   * - figure
     - release 1.2 (power-2)
     - release 2.0
   * - partition, each
     - 56.95
     - 52.56
   * - the top's own cells
     - 49.86
     - 34.45
   * - block
     - 277.65
     - 244.70

The partition's IR drop is 0.184% at the running power (bar 0.4%). The
plan items' savings were measured on the layout of fab5d48 in power-3,
with the same gates.
