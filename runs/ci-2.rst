ci-2 and signoff-8: the integration run and make signoff from clean clones
==========================================================================

ci-2 ran ``.ci/run`` on a clean clone of commit 64484ff with an empty home
folder, in about 33 minutes. Twelve of its thirteen steps passed: documents,
unit benches, the function checks of both levels (bench, coverage and
mutants; the top catches 25 of 30 mutants, 83.3%, and stays open), both
layouts to GDS, the layout gate, equivalence, the early check, the
placed-design check and the netlist simulations. ``ci-checks`` failed in
two bad copies, which were not refused as expected on the taller strip and
the final netlists::

    FAIL  check-strip-bad
    check-strip-bad: the bad copy was not refused as expected
    FAIL  check-scan-bad
    test_scan_out[0] is not driven by an assign

Commit 632431e crowds 12,000 cells into the strip's west window and lets a
spliced chain's port be driven by its port buffer. ``make ci-checks`` then
passed on the same clone, each bad copy refused with its expected line::

    FAIL  window 0 to 500 um: 148.4% (288,226 of 194,250 um2 free, at most 65%)
    FAIL  chain 0: 1800 flops on clk_core from test_scan_in[0] to test_scan_out[0] (at most 1300 on clk_core)

signoff-8 ran ``make signoff`` on a clean clone of 64484ff. It rebuilt both
levels to GDS and reproduced signoff-6, signoff-7 and flat-1 to the last
digit, so the recorded figures held::

    SIGNOFF PASS fex_group: 28 passed
    SIGNOFF OPEN noatak_fex (not signed off): 29 passed; open: mutants

Every step passed but ``checks-bad``, for the two bad copies above; flat
timing was reported open as listed, and the hand-off views were written.
