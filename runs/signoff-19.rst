signoff-19: release 1.2 from the mainline sources
=================================================

signoff-19 is ``make signoff`` in a clean clone of 0a63451 with an empty
``build/``, after the sources moved to release 1.2, the benches began to
read ``REVISION`` from ``tests/release/revision.hex`` and the register
master of the top-level testbench was fixed. It ran in 82 minutes and
passed 30 of 30 steps. The rebuilt release 1.2 equals release-1.2 by
checksum::

    build/layout/fex_group/final.def: OK
    build/layout/fex_group/final.v: OK
    build/layout/noatak_fex/final.def: OK
    build/layout/noatak_fex/final.v: OK

Commits after 0a63451 change documents and run records only. The
integration run ci-8 ran ``.ci/run`` with an empty home on a clean clone
of f2c8272, which differs from 0a63451 only in ``runs/signoff.csv``, and
passed 13 of 13 steps in 41 minutes.

.. list-table:: verdicts and figures
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 32 checks
   * - setup, hold (ns)
     - +0.234, +0.083
     - +0.115, +0.091
   * - power at the workload (mW)
     - 20.05
     - 122.42
   * - sign-off IR drop
     - 0.080%
     - 0.420%
   * - lines and branches
     - 100%, 100%
     - 100%, 99.6%
   * - mutants, all and control
     - 90%, 80%
     - 86.7%, 95%
   * - faults
     - none listed
     - 3 of 3 caught

The three faults of the top are ``REVISION`` 0x0103 in the RTL with the
release file unchanged, the release file at 0x0103 with the RTL unchanged,
and release 1.1's counter clear. Each is caught by the registers run, for
example ``BENCH FAIL REVISION after reset: got 0000000000000103, expected
0000000000000102``.

Against release-1.2 the layouts, timing and flat timing are the same. The
partition's workload power fell from 20.51 to 20.05 mW and the block's from
124.27 to 122.42 mW, because the partition's workload run, which the
sign-off simulates with the top's RTL in Verilator, now lasts 701,872 ns as
on the netlist instead of 622,722 ns, and the added time is idle
(``runs/power-1.rst``). The partition's branch coverage rose from 99.6% to
100% on the same runs. The project's IR check (levels added) gives 0.410%,
0.492% and 0.552% on VDD_AON, VDD_SW and VSS, against 0.410%, 0.500% and
0.564%.

The wrong-file checks ran in the steps: ``netsim-revision-file-bad`` in
``netsim-bad`` (``BENCH FAIL REVISION after reset: got 00000102, expected
00000103``), ``scan-revision-file-bad`` in ``checks-bad``, and
``release-1.2-check-bad``, which refuses a top DEF with one line added.
The counter runs on release 1.1's netlists and RTL failed inside as they
must (``TRIGGERS reads 0 after a clear with trigger accepted at offset 8``)
and passed on release 1.2's netlists.

The step and report lines are in ``runs/signoff-19``. The sign-off
command's lock check does not apply in a clean clone and its line is left
out of the excerpts. ``signoff lock`` in the development checkout gives
LOCK PASS.

Not run here: ``signoff run --release`` (no release is made), and the
builds of releases 1.0, 1.1 and 1.2 from their tags, which ran for each
release before and whose inputs this work does not change.
