signoff-24: the south margin's TopMetal2 straps, make signoff from a clean clone
================================================================================

signoff-24 is ``make signoff`` in a clean clone of 0ec994d, on 15 cores
with the layout at four threads. It rebuilt both levels from an empty
build, signed off each level and ran every project step: 31 of 32 steps
passed in 67 minutes, and ``lef-compare`` failed on one shape of the top's
VSS pin. The same clone then ran ``signoff run --release`` at the top. The
report lines of each run are in ``runs/signoff-24/``. The commands were::

    git clone <main> rel25 && cd rel25
    make signoff
    signoff run signoff/noatak_fex.toml --release -j 6 --out build/signoff/release-noatak_fex

The fault
---------

At the top, the two TopMetal2 straps along the 20 um margin below the
partitions, VDD_AON at y 3 to 9 um and VSS at 11 to 17 um, were 6 um wide
and 2 um apart over the whole length of 5,476.32 um. The kit's rule TM2.bR
asks 5 um beside a TopMetal2 line wider than 5 um where the parallel run
is over 50 um. The place is (2738.16, 10.00), the middle of the gap. The
grid script had not drawn these straps: the grid builder added them on
its own to join the margin's TopMetal1 stubs, which end at the partitions'
edge, and packed them at the layer's least space (2 um). Release 1.2's and
release 2.0's layouts have the same pair, and their abstracts list it as
shapes of the VDD_AON and VSS pins.

The sign-off's DRC did not report it. The kit's deck, as installed, runs
TM2.bR, and finds no place in this layout, nor in a test layout of two
6 um lines 2 um apart over 300 um. It finds one where only one of the two
lines is wide. Its check compares the metal with the metal's own wide
parts, and with the check's default shielding the metal's edge, which
coincides with the wide part's edge, stands between the two lines. The
same check with shielding off finds the place. The kit's Metal1 to Metal5
rules of the same form (M1.e, M1.f, Mn.e, Mn.f) are built the same way: a
test layout of two 0.5 um Metal2 lines 0.21 um apart over 5 um passes the
deck's Mn.e, where one 0.5 um and one 0.2 um line fail it.

The mend
--------

- ``flow/pdn_noatak_fex.tcl`` (b5fdc3d) draws the margin's pair itself,
  VDD_AON at y 3 to 9 um and VSS at 14 to 20 um, 5 um apart
  (``PDN_TM2_WIDE_SPACE``), with the VSS strap's edge on the partitions'
  south edge. The grid builder then adds no straps of its own. The VDD_AON
  strap, every other strap and every tap are unchanged. 70 of the
  margin's VSS stubs now meet the strap with a TopVia2 array of one cut,
  where they had two, since they end 2.72 um into it; 3 stubs that run on
  through the margin meet it with three cuts.
- ``make check-wide-space`` (cbdd758, in ``make checks`` and in CI) checks
  the top's TopMetal2 against TM2.bR from the rule's statement, with the
  shielding off. It finds the place of release 2.0's layout, (2738.16,
  10.00), space 2.00 um over 5,476.32 um, and ``check-wide-space-bad``
  refuses a copy of the new GDS with that ground strap drawn back in.
- ``lef-compare-bad`` (0ec994d) compares its copy with one pin moved
  against the abstract it was copied from, not against release 1.2's, so
  that it still sees one moved pin when the abstract differs from release
  1.2's.

Verdicts
--------

``fex_group``: SIGNOFF PASS, 29 checks passed; its layout is signoff-23's,
byte for byte. ``noatak_fex``: SIGNOFF PASS, 31 checks passed::

    PASS  slack        93 of 93 items passed
    PASS  ir           3 of 3 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS noatak_fex: 31 passed; not applicable: lock, frozen, rebuilt

The lock check is not applicable in a clean clone, which holds no lock to
compare, and its lines are left out of the excerpts; ``signoff lock``
passed in the development checkout.

The release run at the top: SIGNOFF FAIL on the mutant score alone, as in
signoff-23::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    SIGNOFF FAIL noatak_fex (not signed off): 30 passed; failed: mutants; not applicable: lock, frozen, rebuilt

The partition's release run was not repeated: its layout and sources are
signoff-23's, whose release run passed it.

``make check-wide-space`` on the new top::

    PASS  noatak_fex: TM2.bR on 134/0: 0 places closer than 5.0 um beside a line wider than 5.0 um over more than 50.0 um, 59 merged shapes, 59 wide parts

``make lef-compare``: the partition's abstract equals release 1.2's. The
top's outline and 297 of its 298 pins are release 1.2's, and the VSS pin
has one shape other than release 1.2's::

    FAIL  noatak_fex: 1 pins with other shapes, direction or use such as VSS

    release 1.2:  RECT  0 11 2 17 ;  RECT  0 11 5476.32 17 ;
    signoff-24:   RECT  0 14 2 20 ;  RECT  0 14 5476.32 20 ;

This miss cannot be mended without breaking TM2.bR again: every layout
with those shapes has the 2 um gap. ``make signoff`` therefore ends with
``failed steps: lef-compare``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_group``
     - ``noatak_fex``
   * - setup, slow corner
     - +0.372 ns
     - +0.165 ns (signoff-23: +0.256)
   * - hold, fast corner
     - +0.059 ns
     - +0.112 ns
   * - power while running
     - 52.33 mW
     - 245.14 mW (block)
   * - IR drop at the running power
     - 0.265%
     - VSS 1.044%, VDD_SW 0.528%, VDD_AON 0.297%
   * - cell area
     - 494,368 um2 (62.5% utilization)
     - 652,141 um2
   * - global-route overflow
     - 324 tracks
     - 29 tracks (Metal5 22, Metal3 6, Metal2 1)

Flat timing of both levels: setup +0.176 ns (slow), hold +0.086 ns (fast).
IR with the levels added at 1.25 times the running power: VSS 1.347%,
VDD_SW 1.023%, VDD_AON 0.414% against 2%. The top's worst VSS drop stays
in the south margin, at a clock buffer at (2775.10, 7.99) um: 12.5 mV at
sign-off, as in signoff-23 with two cuts a stub.

The top's layout is not signoff-23's: from the same netlist and the new
grid the routed result differs, and the timing ECO closed in two rounds
with 71 cells (signoff-23: 204). Where the two layouts first part was not
traced. Setup at the top fell from +0.256 to +0.165 ns; the worst path is
now ``test_scan_in[22]`` to ``u_group3/test_scan_in[4]`` in ``func``, and
signoff-23's excerpts do not name its worst path. Nothing was done to
recover the difference.

A probe
-------

The same check, with each rule's figures, ran on both levels' GDS of this
layout (the development checkout's, identical by checksum) for the kit's
Metal1 to Metal5 rules of the same form, which the deck cannot see where
both lines are wide::

    python3 scripts/check_wide_space.py --gds GDS --top LEVEL --layer 8/0 --name M1.e --width 0.3 --run 1.0 --space 0.22
    (M1.f: 8/0, 10, 10, 0.6; Mn.e: 10/0, 30/0, 50/0, 67/0, 0.39, 1.0, 0.24; Mn.f: the same layers, 10, 10, 0.6)

It found no place on any of the 20
(``runs/signoff-24/wide_space_probe.txt``), at either level (top:
1,787,926 merged Metal1 shapes with 522,599 wide parts, and no Metal1 to
Metal5 part wider than 10 um). These rules are not in ``make checks``, and
a later layout is not held to them.

CI
--

ci-12 ran ``.ci/run`` with an empty HOME in a clean clone of 0ec994d,
beside the release run: 13 of 13 steps passed in 42 minutes.
``ci-checks`` now runs ``check-wide-space`` and ``check-wide-space-bad``
on the layout that CI builds, and both passed.

Not run or not met
------------------

- ``lef-compare``: one shape of the top's VSS pin differs from release
  1.2's abstract, as above.
- The release run counts the locked testbench alone and fails the top's
  mutant score at 83.3% (25 of 30), as in signoff-23.
- Standby and whole-run power were not measured again on this layout.
- Global routing ends with overflow (324 tracks in the partition, 29 at
  the top), which the detailed router clears.
