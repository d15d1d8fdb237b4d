signoff-11 and signoff-12: route-12 through the whole sign-off
==============================================================

signoff-11 is the partition's whole run of route-12, at commit 00b07a0,
with ``--record``. signoff-12 is the top's whole run at commit b4f3b15,
with ``--record`` as well. Both were started by hand in the working tree,
since ``make signoff`` was stopped after its first partition run, which
failed only its record check: the figures had moved with the new
floorplan.

The first top run at b4f3b15 failed two checks. Its constraint check
refused ``set_max_transition -data_path`` on the design, an option that
the timer ignores there (fixed in b4f3b15 before the run), and its IR check
found the chip's TopMetal2 taps of route-11 on no wire of the new outline.
``make ir-taps`` placed them again on route-12 (``signoff/noatak_fex_power.toml``,
generated). The run also read the partition's failed run for its check of
levels; the partition's passing run replaced it.

.. list-table::
   :header-rows: 1

   * - figure
     - fex_group (signoff-11)
     - noatak_fex (signoff-12)
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - setup, slow corner
     - +0.441 ns
     - +0.101 ns
   * - hold, fast corner
     - +0.051 ns
     - +0.096 ns
   * - IR drop
     - 0.07%
     - 0.34%
   * - power at the workload
     - 20.0 mW
     - 122.2 mW
   * - lines and branches
     - 100%, 99.6%
     - 100%, 99.2%
   * - mutants, all and control
     - 90%, 80%
     - 86.7%, 95%

The own checks were run on route-12 after the sign-off runs, each with its
bad input: the layout checks and scan shift simulation, the flow check,
the netlist simulations, equivalence, the power intent, flat timing
(flat-2: +0.087 ns setup, +0.081 ns hold at the slow corner and +0.061 ns
at the fast one, in every mode) and the IR drop of the levels added
(VDD_AON 0.37%, VDD_SW 0.47%, VSS 0.55%). All passed.

The integration run on a clean clone of commit 29d39c5 (ci-3, ``make
ci`` with an empty home) passed all 13 steps in 16 minutes.

Not run: ``make signoff`` from a clean clone, and ``signoff run
--release``.
