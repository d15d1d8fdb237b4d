Runs
====

One row for each run that reached a stage worth recording. WNS, TNS and hold
are at the slow corner (hold at the fast corner) in ns, area is standard-cell
area in um2. A record of each run that decided something stands beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - bf7b2a4 + working tree
     - fex_group
     - synthesis
     - -4.19
     - -5060
     -
     -
     -
     - 875775
     - synth-1.rst
   * - synth-1
     - bf7b2a4 + working tree
     - noatak_fex
     - synthesis
     - -0.30
     - -1.08
     -
     -
     -
     - 553290
     - synth-1.rst
   * - place-1
     - 9a73e5d + working tree
     - fex_group
     - placement
     - -7.06
     - -914
     -
     -
     -
     - 902385
     - place-1.rst
   * - place-1
     - 9a73e5d + working tree
     - noatak_fex
     - placement
     - -15.28
     - -1427
     -
     -
     -
     - 719107
     - place-1.rst
   * - place-2
     - 0cad676 + working tree
     - fex_group
     - placement
     - -4.60
     - -643
     -
     -
     -
     - 900195
     - place-2.rst
   * - place-2
     - 0cad676 + working tree
     - noatak_fex
     - placement
     - -16.13
     - -1527
     -
     -
     -
     - 720845
     - place-2.rst
   * - synth-2
     - db6a8b2
     - fex_group
     - synthesis
     - +0.14
     - 0
     -
     -
     -
     - 404889
     - synth-2.rst
   * - synth-2
     - db6a8b2
     - noatak_fex
     - synthesis
     - +0.14
     - 0
     -
     -
     -
     - 487257
     - synth-2.rst
   * - place-3
     - 7c2bd21
     - fex_group
     - placement
     - -2.70
     - -145
     -
     -
     -
     - 468144
     - place-3.rst
   * - place-3
     - 7c2bd21
     - noatak_fex
     - placement
     - -8.06
     - -248
     -
     -
     -
     - 683575
     - place-3.rst
   * - place-4
     - a23a061
     - fex_group
     - placement
     - -2.09
     - -51
     -
     -
     -
     - 470142
     - place-4.rst
   * - place-4
     - a23a061
     - noatak_fex
     - placement
     - -5.67
     - -197
     -
     -
     -
     - 681400
     - place-4.rst
   * - place-5
     - a29d15b
     - fex_group
     - placement
     - +0.32
     - 0
     -
     -
     -
     - 473326
     - place-5.rst
   * - place-6
     - d7cb078
     - fex_group
     - placement
     - +0.32
     - 0
     -
     -
     -
     - 473326
     - place-6.rst
   * - place-6
     - d7cb078
     - noatak_fex
     - placement
     - -0.74
     - -38.6
     -
     -
     -
     - 583774
     - place-6.rst
   * - place-7
     - dd05430
     - fex_group
     - placement
     - +0.21
     - 0
     -
     -
     -
     - 475017
     - place-7.rst
   * - place-7
     - dd05430
     - noatak_fex
     - placement
     - -0.62
     - -6.6
     -
     -
     -
     - 595169
     - place-7.rst
   * - place-8
     - 88346af
     - fex_group
     - placement
     - +0.66
     - 0
     -
     -
     -
     - 471564
     - place-8.rst
   * - place-8
     - 88346af
     - noatak_fex
     - placement
     - +0.76
     - 0
     -
     -
     -
     - 596661
     - place-8.rst
   * - ci-1
     - 5046e51
     - fex_group
     - placement
     - +0.66
     - 0
     -
     -
     -
     - 471564
     - ci-1.rst
   * - ci-1
     - 5046e51
     - noatak_fex
     - placement
     - +0.80
     - 0
     -
     -
     -
     - 
     - ci-1.rst
   * - route-1
     - 8667065
     - fex_group
     - final (routed repair)
     - +0.031
     - 0
     - +0.105
     - 1,703
     - 0
     - 508656
     - route-1.rst
   * - route-2
     - 7f95673
     - noatak_fex
     - global route (stopped)
     -
     -
     -
     - 88,220
     -
     -
     - route-2.rst
   * - route-3
     - 15b5d3a
     - noatak_fex
     - global route (stopped)
     -
     -
     -
     - 12,724
     -
     -
     - route-3.rst
   * - route-4
     - 6b99120
     - noatak_fex
     - global route (stopped)
     -
     -
     -
     - 6,068
     -
     -
     - route-3.rst
   * - route-5
     - ef87414
     - noatak_fex
     - global route (stopped)
     -
     -
     -
     - 4,920
     -
     -
     - route-3.rst
   * - route-7
     - c3f4e21
     - fex_group
     - final (routed repair)
     - +0.064
     - 0
     - +0.107
     - 1,218
     - 0
     - 497643
     - route-7.rst
   * - route-7
     - c3f4e21
     - noatak_fex
     - final (routed repair)
     - +0.060
     - 0
     - +0.080
     - 7,313
     - 0
     -
     - route-7.rst
   * - route-8
     - 3f81b23
     - fex_group
     - final (routed repair)
     - +0.211
     - 0
     - +0.100
     - 1,218
     - 0
     -
     - route-9.rst
   * - route-8
     - 3f81b23
     - noatak_fex
     - routed (44 violations left)
     -
     -
     -
     - 11,860
     - 44
     -
     - route-9.rst
   * - route-9
     - 2854e40
     - noatak_fex
     - final (routed repair)
     - +0.252
     - 0
     - +0.103
     - 3,924
     - 0
     -
     - route-9.rst
   * - route-10
     - e5452b9
     - fex_group
     - final (routed repair)
     - +0.380
     - 0
     - +0.073
     - 2,104
     - 0
     - 487774
     - signoff-6.rst
   * - route-10
     - e5452b9
     - noatak_fex
     - final (routed repair)
     - +0.510
     - 0
     - +0.101
     - 2,741
     - 0
     -
     - signoff-6.rst
   * - route-11
     - ac72868
     - noatak_fex
     - final (routed repair)
     - +0.508
     - 0
     - +0.111
     - 2,508
     - 0
     - 597359
     - signoff-6.rst
   * - signoff-6
     - e5452b9
     - fex_group
     - sign-off, PASS
     - +0.161
     - 0
     - +0.082
     -
     - 0
     - 487774
     - signoff-6.rst
   * - signoff-7
     - ac72868
     - noatak_fex
     - sign-off, OPEN (mutants)
     - +0.105
     - 0
     - +0.094
     -
     - 0
     - 597359
     - signoff-6.rst
   * - flat-1
     - ac72868
     - both
     - flat timing
     - -1.343
     - -15.74
     - -0.072
     -
     -
     -
     - signoff-6.rst
   * - ci-2
     - 64484ff
     - both
     - integration run, 12 of 13 steps
     -
     -
     -
     -
     -
     -
     - ci-2.rst
   * - signoff-8
     - 64484ff
     - both
     - make signoff, PASS and OPEN
     - +0.161 / +0.105
     - 0
     - +0.082 / +0.094
     -
     - 0
     -
     - ci-2.rst
   * - signoff-9
     - 6f93812
     - noatak_fex
     - sign-off, PASS
     - +0.105
     - 0
     - +0.094
     -
     - 0
     - 597359
     - signoff-9.rst
   * - route-12
     - de0c774
     - fex_group
     - final, overflow 274
     - +0.536
     - 0
     - +0.062
     - 274
     - 0
     -
     - route-12.rst
   * - route-12
     - b4f3b15
     - noatak_fex
     - final, overflow 3,009
     - +0.530
     - 0
     - +0.099
     - 3009
     - 0
     -
     - route-12.rst
   * - signoff-11
     - 00b07a0
     - fex_group
     - sign-off, PASS
     - +0.441
     - 0
     - +0.051
     -
     - 0
     - 487417
     - signoff-11.rst
   * - signoff-12
     - b4f3b15
     - noatak_fex
     - sign-off, PASS
     - +0.101
     - 0
     - +0.096
     -
     - 0
     - 591220
     - signoff-11.rst
   * - flat-2
     - b4f3b15
     - both
     - flat timing, PASS
     - +0.087
     - 0
     - +0.061
     -
     -
     -
     - route-12.rst
   * - ci-3
     - 29d39c5
     - both
     - integration run, 13 of 13 steps, 16 min
     -
     -
     -
     -
     -
     -
     - signoff-11.rst
   * - route-13
     - b0cac09
     - fex_group
     - final, overflow 54
     - +0.398
     - 0
     - +0.104
     - 54
     - 0
     -
     - route-13.rst
   * - route-13
     - b0cac09
     - noatak_fex
     - final, overflow 28
     - +0.507
     - 0
     - +0.118
     - 28
     - 0
     -
     - route-13.rst
   * - signoff-13
     - 8ddc948 + working tree
     - fex_group
     - sign-off, FAIL on record only
     - +0.235
     - 0
     - +0.083
     -
     - 0
     - 492620
     - signoff-15.rst
   * - signoff-14
     - 8ddc948 + working tree
     - noatak_fex
     - sign-off, FAIL on record and levels only
     - +0.191
     - 0
     - +0.091
     -
     - 0
     - 609312
     - signoff-15.rst
   * - flat-3
     - 8ddc948 + working tree
     - both
     - flat timing, PASS
     - +0.188
     - 0
     - +0.046
     -
     -
     -
     - signoff-15.rst
   * - signoff-15
     - 74094dc
     - both
     - make signoff, PASS at both levels, 77 min
     - +0.235 / +0.191
     - 0
     - +0.083 / +0.091
     - 54 / 28
     - 0
     -
     - signoff-15.rst
   * - flat-4
     - 74094dc
     - both
     - flat timing, PASS
     - +0.188
     - 0
     - +0.046
     -
     -
     -
     - signoff-15.rst
   * - release-1
     - 17a913a
     - both
     - make signoff and signoff run --release, PASS at both levels, clean clone, 72 + 27 min
     - +0.235 / +0.191
     - 0
     - +0.083 / +0.091
     - 54 / 28
     - 0
     -
     - release-1.rst
   * - flat-5
     - 17a913a
     - both
     - flat timing, PASS
     - +0.188
     - 0
     - +0.046
     -
     -
     -
     - release-1.rst
   * - ci-4
     - 17a913a
     - both
     - integration run, 13 of 13 steps, 35 min
     -
     -
     -
     -
     -
     -
     - release-1.rst
   * - ci-5
     - a6b5b22
     - both
     - integration run, 13 of 13 steps, 34 min
     -
     -
     -
     -
     -
     -
     - release-1.rst
   * - eco-1
     - eef2fd1
     - fex_group
     - ECO on route-13 to GDS
     - +0.388
     - 0
     - +0.104
     -
     - 0
     - 498007
     - eco-1.rst
   * - eco-1
     - eef2fd1
     - noatak_fex
     - ECO on route-13 to GDS
     - +0.504
     - 0
     - +0.118
     -
     - 0
     -
     - eco-1.rst
   * - signoff-16
     - eef2fd1
     - both
     - sign-off of eco-1 (development build), flat-6
     - +0.234 / +0.165
     -
     - +0.083 / +0.091
     -
     - 0
     -
     - release-1.1.rst
   * - release-1.1
     - 872e53d (built at eef2fd1)
     - both
     - make signoff from a clean clone, 24 of 24 steps, 92 min; signoff run --release at both levels
     - +0.234 / +0.165
     -
     - +0.083 / +0.091
     -
     - 0
     -
     - release-1.1.rst
   * - ci-6
     - e57173e
     - both
     - integration run, 13 of 13 steps, 42 min
     -
     -
     -
     -
     -
     -
     - release-1.1.rst
   * - eco-2
     - 635d935
     - noatak_fex
     - metal-only ECO on release 1.1 to GDS (layout C; A and B in the record)
     - +0.504
     - 0
     - +0.118
     -
     - 0
     - 620089
     - eco-2.rst
   * - signoff-17
     - 961f7c3
     - both
     - sign-off of eco-2 (development build)
     - +0.234 / +0.115
     -
     - +0.083 / +0.091
     -
     - 0
     -
     - release-1.2.rst
   * - release-1.2
     - 635d935
     - both
     - make signoff from a clean clone, 29 of 29 steps, 108 min; flat-7; signoff run --release at both levels at a78909a
     - +0.234 / +0.115
     -
     - +0.083 / +0.091
     -
     - 0
     -
     - release-1.2.rst
   * - ci-7
     - 09e51d4
     - both
     - integration run, 13 of 13 steps, 53 min
     -
     -
     -
     -
     -
     -
     - release-1.2.rst
   * - power-1
     - 72c2085
     - both
     - power study of signoff-17's run: split by level, unit and class, standby, running window, banks and savings
     -
     -
     -
     -
     -
     -
     - power-1.rst
   * - ci-8
     - f2c8272
     - both
     - integration run, 13 of 13 steps, 41 min
     -
     -
     -
     -
     -
     -
     - signoff-19.rst
   * - signoff-18
     - f2c8272
     - fex_group
     - make signoff from a clean clone, stopped after the partition's sign-off failed its record check on power (20.05 mW against 20.51 recorded)
     - +0.234
     -
     - +0.083
     -
     - 0
     -
     - power-1.rst
   * - signoff-19
     - 0a63451
     - both
     - make signoff from a clean clone, 30 of 30 steps, 82 min, release 1.2 equal by checksum
     - +0.234 / +0.115
     -
     - +0.083 / +0.091
     -
     - 0
     -
     - signoff-19.rst
   * - power-2
     - 0a2cd71 with the window of fab5d48; check at 8c10314
     - both
     - sign-off power and IR in the running window (631,871.875 to 699,903.125 ns): 56.95 mW a partition, 277.65 mW in all, top VSS 1.111% against 1.2%
     -
     -
     -
     -
     -
     -
     - power-2.rst
   * - power-3
     - fab5d48 (release 2.0's gates, before both levels took release 1.2's pins)
     - both
     - power in the running window against release 1.2 by plan item: block 242.91 mW against 277.65, standby 21.56 mW against 42.42
     -
     -
     -
     -
     -
     -
     - power-3.rst
   * - signoff-20
     - 256a3e0 (layout inputs), de4933e (top's timing ECO); clean checkout
     - both
     - sign-off with --record at both levels, project steps one by one; fex_group SIGNOFF PASS; flat timing misses by 28 ps setup and 46 ps hold
     - +0.136 / +0.009
     -
     - +0.059 / +0.094
     - 95 / 147
     - 0
     - 499,597
     - signoff-20.rst
   * - signoff-21
     - 08d50f9, clean clone
     - both
     - make signoff, 32 of 32 steps in 78 minutes; fex_group SIGNOFF PASS, noatak_fex SIGNOFF OPEN (mutants); flat timing met (+0.020 / +0.016 ns); six trial layouts before it
     - +0.136 / +0.016
     -
     - +0.059 / +0.095
     - 95 / 147
     - 0
     - 499,597
     - signoff-21.rst
   * - power-4
     - 08d50f9 (layouts of signoff-21)
     - both
     - standby of the final top 22.18 mW against 21.2; whole workload run 15.73 mW a partition, 85.74 mW the block
     -
     -
     -
     -
     -
     -
     - power-4.rst
   * - ci-9
     - 9921096, clean clone, empty HOME
     - both
     - .ci/run, 13 of 13 steps in 50 minutes
     -
     -
     -
     -
     -
     -
     - signoff-21.rst
   * - signoff-22 trial
     - 9fd9068 on a worktree
     - both
     - make layout and make signoff with the partition's hold margin at 0.07 ns; both levels' checks pass but the top's record (figures moved) and mutant score; utilization 62.7%; flat timing +0.082 / +0.058 ns
     - +0.151 / +0.083
     -
     - +0.048 / +0.101
     - 84 / 124
     - 0
     - 495,672
     - signoff-22.rst
   * - signoff-22
     - 3846c67, clean clone
     - both
     - make signoff, 32 of 32 steps in 69 minutes; SIGNOFF PASS at both levels (the top's mutant check counting the second bench); release run: fex_group PASS, noatak_fex FAIL (mutants, 83.3% by the locked testbench)
     - +0.151 / +0.083
     -
     - +0.048 / +0.101
     - 84 / 124
     - 0
     - 494,468
     - signoff-22.rst
   * - power-5
     - 3846c67 (layouts of signoff-22)
     - both
     - standby of the final top 22.11 mW against 21.2; whole workload run 15.73 mW a partition, 85.65 mW the block
     -
     -
     -
     -
     -
     -
     - power-5.rst
   * - ci-10
     - 3846c67, clean clone, empty HOME
     - both
     - .ci/run, 13 of 13 steps in 41 minutes
     -
     -
     -
     -
     -
     -
     - signoff-22.rst
   * - signoff-23
     - 5977fe0, clean clone
     - fex_group
     - sign-off, SIGNOFF PASS
     - +0.372
     - 0
     - +0.059
     - 324
     - 0
     - 494368
     - signoff-23.rst
   * - signoff-23
     - 5977fe0, clean clone
     - noatak_fex
     - sign-off, SIGNOFF PASS (release run: mutants fail)
     - +0.256
     - 0
     - +0.113
     - 18
     - 0
     - 660723
     - signoff-23.rst
   * - ci-11
     - 7614d2e, clean clone, empty HOME
     - both
     - .ci/run, 13 of 13 steps in 34 minutes
     -
     -
     -
     -
     -
     -
     - signoff-23.rst
   * - signoff-24
     - 0ec994d, clean clone
     - fex_group
     - sign-off, SIGNOFF PASS (signoff-23's layout)
     - +0.372
     - 0
     - +0.059
     - 324
     - 0
     - 494368
     - signoff-24.rst
   * - signoff-24
     - 0ec994d, clean clone
     - noatak_fex
     - sign-off, SIGNOFF PASS; make signoff fails lef-compare (VSS south strap)
     - +0.165
     - 0
     - +0.112
     - 29
     - 0
     - 652141
     - signoff-24.rst
   * - ci-12
     - 0ec994d, clean clone, empty HOME
     - both
     - .ci/run, 13 of 13 steps in 42 minutes
     -
     -
     -
     -
     -
     -
     - signoff-24.rst
