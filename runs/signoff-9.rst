signoff-9: the top signs off
============================

signoff-9 ran the top of route-11 whole again at commit 6f93812, with the
bench of 36e44e7 and the partition's run signoff-6. The new bench runs
catch four of the mutants that survived signoff-7 (the pedestal bit, the
charge float's digit 5, a strip reset synchronizer's test-mode select and
mbist_ctrl's pass flag in CLEAR); of the rest, two are equivalent, one is
unreachable with two strips and one shows only while a reset holds no
clock edge::

    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS noatak_fex: 29 passed

Every other figure equals signoff-7: setup +0.105 ns, hold +0.094 ns,
124.4 mW, 0.45% IR drop. Coverage is 99.9% of lines and 98.6% of branches,
and mutants 86.7% over all and 95% in control logic.

The bench also found a miss that it lists rather than runs: a BIST run
entered again one cycle after it was left at cycle 1,924 reports fault-free
memories as failing, because a read of the run that was left is still
compared after the new run cleared its flags. It is open in the list of
open items, since its fix is an RTL change after the freeze.
