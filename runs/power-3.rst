power-3: measured power of release 2.0 against release 1.2, by plan item and in standby
=========================================================================================

power-3 measures what the clock gates of release 2.0 save against release
1.2 in the sign-off's power window (631,871.875 to 699,903.125 ns, the
running part of the workload), item by item of the power recovery plan, and
the standby power of the top alone. Release 2.0 is commit fab5d48. Its
figures come from the sign-off runs of that commit at both levels
(``build/signoff/fex_group`` and ``build/signoff/noatak_fex``, both with the
window), and release 1.2's from the runs of power-2 (``build/sg-base-group``
and ``build/sg-base-top``). Everything is at the typical corner
``typ_1p20V_25C``. The commands were, in release 2.0's checkout::

    make power-study-group power-study-top STUDY_DIR=build/power/study-2.0
    make power-standby STUDY_DIR=build/power/study-2.0

and in release 1.2's, where power-2 had not split the window::

    make power-study-group power-study-top STUDY_DIR=build/power/study-window
    make power-standby STUDY_DIR=build/power/study-window

Results
-------

.. list-table:: release 2.0 against release 1.2, running window, and standby (mW)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
     - saving
     - estimate
   * - clock gates of the top's banks (the top's own cells)
     - 49.862
     - 33.754
     - 16.108
     - 21.5
   * - clock gates of the partitions' banks, four partitions
     - 224.742
     - 208.871
     - 15.871
     - 19.5
   * - gates of the strips' configuration copies, four partitions
     - 3.049
     - 0.288
     - 2.762
     - 2.4
   * - block ``noatak_fex``
     - 277.652
     - 242.912
     - 34.740
     - 43.4
   * - partition ``fex_group``, each
     - 56.948
     - 52.290
     - 4.658
     - 5.48
   * - standby, the top alone with ``VDD_SW`` off
     - 42.419
     - 21.564
     - 20.856
     - 29.8

The block draws 242.91 mW while running, 7.0 mW under the target of 90% of
the baseline (249.9 mW), and saves 80% of the plan's 43.4 mW. The top's
gates save 75% of their estimate, the partitions' gates 81% and the
configuration copies 115%. No item saved less than half its estimate.
Standby comes to 21.56 mW, 0.36 mW above the target of 21.2 mW, with 70% of
the estimated 29.8 mW saved.

The partition's sign-off run of release 2.0 reported::

    PASS  power        3 of 3 items passed, 1076 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 631872 to 699903 ns of the run's 701872

and the top's::

    PASS  power        4 of 4 items passed, 1350 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 631872 to 699903 ns of the run's 701872
            note: each fex_group counts with the 52.29 mW of its own run

Both levels' ``workload_ns`` is 68,031.25 ns, as in power-2. The split of
each level equals the sign-off's instance table and figures::

    sign-off comparison of fex_group
      instance table: 52.2896 mW, largest difference of one instance 0.000000 mW
    PASS  fex_group split 52.2896 mW, sign-off 52.2896 mW, -0.000% (limit 1.0%)
    sign-off comparison of noatak_fex
      instance table: 33.7538 mW, largest difference of one instance 0.000000 mW
    PASS  noatak_fex split 242.9121 mW, sign-off 242.9121 mW, +0.000% (limit 1.0%)

Release 1.2's split of the window gives power-2's figures again, 56.9477 mW
for the partition and 277.6523 mW for the block, both at +0.000%.

.. list-table:: power by class in the running window (mW)
   :header-rows: 1

   * - class
     - partition, 1.2
     - partition, 2.0
     - top's own, 1.2
     - top's own, 2.0
     - block, 1.2
     - block, 2.0
   * - clock tree
     - 7.2512
     - 6.3712
     - 9.8003
     - 6.8763
     - 38.8053
     - 32.3611
   * - registers, clock
     - 23.7985
     - 20.1103
     - 27.9873
     - 14.5001
     - 123.1813
     - 94.9411
   * - registers, data
     - 6.2991
     - 6.3246
     - 2.4274
     - 2.4735
     - 27.6238
     - 27.7719
   * - combinational logic
     - 8.5795
     - 8.4646
     - 3.7787
     - 4.0364
     - 38.0968
     - 37.8948
   * - SRAMs
     - 11.0192
     - 11.0189
     - 5.8675
     - 5.8673
     - 49.9445
     - 49.9428
   * - fill, decap, antenna and tie cells
     - 0.0000
     - 0.0000
     - 0.0004
     - 0.0002
     - 0.0006
     - 0.0004
   * - total
     - 56.9477
     - 52.2896
     - 49.8616
     - 33.7538
     - 277.6523
     - 242.9121

The saving is all clock. The registers' clock class falls by 28.2 mW and the
clock tree by 6.4 mW, while data, logic and the SRAMs change by less than
0.25 mW.

Attribution
-----------

The items are told apart by instance, on the instance tables and netlists of
both studies with the study's own split into classes. Every class of an
instance counts.

- The configuration copies are the flops ``pedestal``,
  ``baseline_threshold``, ``freeze_limit``, ``holdoff`` and
  ``baseline_shift`` of each strip (86 a partition), every cell named under
  ``u_config_gate`` (the gate cell and its comparator) and their leaf clock
  cells.
- The partitions' gates are the rest of the partition's change, times four.
- The top's gates are the whole change of the top's own cells.

A clock cell whose every clock sink belongs to the set, directly or through
such cells, is counted wholly. A clock cell that drives members of the set
among other sinks is counted by the share of its sinks that are members.
The trunk above stays with the rest of its level. The same rule gives each
gate's bank in the tables below, with the same flops in release 1.2 found by
name. The partition's ``g_queue[s].queue_entry[i]`` stands for
``entry[112s + i]`` of release 1.2 and the top's ``g_fifo[g].slots[i]`` for
``fifo_data[g][i]``. Run on release 1.2 against itself, the attribution
gives no change for any bank or for the copies. Its outputs are in
``build/power/compare`` of release 2.0's checkout.

A gate's enable share is the transition density of its gated clock in the
sign-off's activity over that of ``clk_core`` (320 per us).

The top's gates
---------------

.. list-table:: new clock gates of the top, running window and standby
   :header-rows: 1

   * - gate
     - flops
     - enable while running
     - bank, 1.2 to 2.0 while running (mW)
     - saving while running (mW)
     - saving in standby (mW)
   * - ``u_raw_collect.u_word_fifo_gate``
     - 480
     - 0.059
     - 3.789 to 0.247
     - 3.542
     - 4.352
   * - ``u_hit_merge.g_fifo[g].u_fifo_gate``, four
     - 464
     - 0.082
     - 3.603 to 0.476
     - 3.126
     - 4.016
   * - ``u_trigger_matcher.u_snapshot_gate``
     - 208
     - 0.016
     - 1.538 to 0.041
     - 1.498
     - 1.797
   * - ``u_trigger_matcher.u_item_fifo_gate``
     - 248
     - 0.333
     - 2.039 to 0.742
     - 1.298
     - 2.247
   * - ``u_cfg_regs.bank[b].u_read_gate``, four
     - 128
     - 0.000
     - 1.199 to 0.118
     - 1.081
     - 1.082
   * - ``u_trigger_matcher.u_trigger_fifo_gate``
     - 128
     - 0.004
     - 1.076 to 0.036
     - 1.039
     - 1.104
   * - ``u_cfg_regs.u_counter_gate``
     - 128
     - 0.331
     - 1.182 to 0.407
     - 0.775
     - 1.188
   * - ``u_hit_buffer.u_ahead_gate``
     - 128
     - 0.307
     - 0.959 to 0.344
     - 0.615
     - 1.098
   * - ``u_hit_buffer.u_epoch_gate``
     - 80
     - 0.004
     - 0.599 to 0.032
     - 0.568
     - 0.677
   * - ``u_raw_collect.u_block_fifo_gate``
     - 66
     - 0.015
     - 0.534 to 0.049
     - 0.485
     - 0.534
   * - ``u_reg_port.u_access_gate``
     - 45
     - 0.000
     - 0.391 to 0.010
     - 0.381
     - 0.380
   * - ``u_trigger_matcher.u_search_gate``
     - 52
     - 0.004
     - 0.416 to 0.059
     - 0.357
     - 0.400
   * - ``u_cfg_regs.u_misc_read_gate``
     - 32
     - 0.000
     - 0.315 to 0.024
     - 0.291
     - 0.291
   * - ``u_reg_port.u_rdata_gate``
     - 32
     - 0.000
     - 0.277 to 0.010
     - 0.267
     - 0.267
   * - ``u_raw_request_gate``
     - 22
     - 0.015
     - 0.193 to 0.015
     - 0.178
     - 0.184
   * - ``u_raw_collect.u_trigger_gate``
     - 24
     - 0.004
     - 0.192 to 0.029
     - 0.163
     - 0.189
   * - ``u_readout_framer.u_low_word_gate``
     - 30
     - 0.325
     - 0.265 to 0.143
     - 0.122
     - 0.246
   * - ``u_readout_framer.u_skid_gate``
     - 33
     - 0.732
     - 0.376 to 0.360
     - 0.016
     - 0.244
   * - ``u_readout_framer.u_output_gate``
     - 33
     - 1.000
     - 0.420 to 0.441
     - -0.020
     - -0.028
   * - 25 gates
     - 2,361
     -
     -
     - 15.780
     - 20.265

The gated banks deliver their estimate. The plan's 31 banks that release 2.0
gates were estimated at 15.77 mW while running and save 15.56 mW, and
19.99 mW in standby against 19.97 mW measured. The top's shortfall is the
31 banks that release 2.0 leaves on the free clock ("Noatak-FEX
specification", section Clock gates of release 2.0, and design review
finding C16): ``hit_data_q`` and
``raw_word_data_q`` of the four boundaries, the reduction of ``hit_merge``,
the read ports and candidates of ``hit_buffer``, ``raw_collect.word_data``
and eight registers of ``trigger_matcher``. Their 1,120 flops were
estimated at 5.74 mW while running and 9.79 mW in standby, and they save
nothing (-0.09 and -0.10 mW). The four ``hit_data_q`` banks alone were 1.65 mW of
the estimate while running.

Three enables stay on for much of the window. ``ro_ready || !ro_valid`` of
``u_output_gate`` is on at every edge, since the link is always ready in the
bench, and its bank saves nothing. ``load`` of ``u_skid_gate`` is on at 73%
of the edges. ``item_push``, the counters' events and ``fetched_keep`` are
on at about a third, so those banks keep a third of their clock power.

The rest of the top's change is 0.33 mW. The clock cells outside the new
gates' leaves draw 7.136 mW against 7.623 mW, and the logic draws 0.26 mW
more, which was not traced to cells.

The partitions' gates and the configuration copies
---------------------------------------------------

.. list-table:: new clock gates of the partition, running window, each partition
   :header-rows: 1

   * - gate
     - flops
     - enable while running
     - bank, 1.2 to 2.0 (mW)
     - saving (mW)
   * - ``u_hit_merge.g_queue[s].u_entry_gate``, two
     - 224
     - 0.041
     - 1.707 to 0.121
     - 1.586
   * - ``strip[s].u_strip.u_splitter.u_wdata_gate``, two
     - 128
     - 0.000
     - 1.356 to 0.101
     - 1.255
   * - ``strip[s].u_strip.u_config_gate``, two
     - 86
     - 0.000
     - 0.762 to 0.072
     - 0.690
   * - ``u_hit_merge.u_record_gate``
     - 58
     - 0.082
     - 0.451 to 0.084
     - 0.367
   * - ``strip[s].u_strip.u_baseline.u_baseline_gate``, two
     - 38
     - 0.070 and 0.076
     - 0.296 to 0.059
     - 0.237
   * - ``u_raw_port.u_request_gate``
     - 24
     - 0.018
     - 0.204 to 0.019
     - 0.185
   * - 10 gates
     - 558
     -
     -
     - 4.320

The configuration copies drew 0.762 mW a partition in release 1.2, of which
0.607 mW in their flops and 0.155 mW in their leaf buffers. In release 2.0
they draw 0.072 mW, of which 0.050 mW in the 18 buffers below the two gates
and the share of the gates' drivers, 0.017 mW in the flops and 0.005 mW in
``u_config_gate``. The gate never opens in the window. The copies save
0.690 mW a partition, above the plan's 0.6 mW, which counted only the
flops' clock-caused internal power and no leaf buffers.

The other eight gates save 3.63 mW a partition. The plan's banks that they
gate were estimated at 3.53 mW and save 3.57 mW. ``tpl_data_q``,
``ring_buffer.bist_rdata`` and ``read_word`` and ``group_raw_port.word_data``
stay on the free clock, 156 flops estimated at 1.35 mW a partition (5.38 mW
for four), and save nothing (-0.09 mW). The strips' pipelines behind
``u_pulse_gate``, whose enable is on at every edge of the window in both
releases, draw 0.13 mW more in release 2.0. The clock cells outside the new
gates' leaves draw 8.266 mW against 8.462 mW. With the logic, the rest of
the partition's change is 0.34 mW a partition.

Standby
-------

The standby bench ran on release 2.0's netlists as in power-1 and passed::

    WINDOW 10582.000 110582.000 ns
    BENCH PASS
    standby activity: 36278 nets over 100.000 us from 10582.000 ns

Release 1.2's standby, run again with the same commands, gives power-1's
42.4193 mW exactly.

.. list-table:: the top alone in standby (mW)
   :header-rows: 1

   * - class
     - release 1.2
     - release 2.0
   * - clock tree
     - 9.8003
     - 6.4725
   * - registers, clock
     - 32.0936
     - 14.5542
   * - registers, data
     - 0.0790
     - 0.0805
   * - combinational logic
     - 0.4458
     - 0.4561
   * - SRAMs
     - 0.0003
     - 0.0003
   * - fill, decap, antenna and tie cells
     - 0.0004
     - 0.0002
   * - total
     - 42.4193
     - 21.5637

Every new gate is closed in standby except two. ``u_snapshot_gate`` opens at
one edge in 64 by design, and ``u_output_gate`` stays open, since ``ro_valid``
is low. The 25 gates save 20.26 mW, and the clock cells outside their leaves
0.49 mW more. The 1,120 flops left on the free clock keep about 9.8 mW, the
plan's standby estimate for them, which is the whole gap to the plan's
29.8 mW. The largest units left are ``u_hit_buffer`` (4.82 mW),
``u_trigger_matcher`` (4.42 mW), the top's own root registers (4.15 mW) and
``u_hit_merge`` (3.04 mW). The target of 21.2 mW is missed by 0.36 mW.

Clock tree
----------

The tree of release 2.0 has 995 clock cells at the top (965 buffers and
inverters, 30 gates) against 858, and 658 in the partition (646 and 12)
against 693. The added buffers below the gates toggle only when their gates
open. Outside the new gates' leaves the tree draws 0.49 mW less at the top
and 0.20 mW less in each partition than in release 1.2, so the tree added no
power in the window.

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - release 2.0, both levels' power and splits
     - 2 min 42 s
   * - release 2.0, standby (35 s of simulation)
     - 2 min 51 s
   * - release 1.2, both levels' power and splits
     - 2 min 44 s
   * - release 1.2, standby
     - 2 min 56 s
   * - attribution, each level or state
     - 10 to 20 s

Not checked
-----------

The figures are those of fab5d48's layouts, and a later layout of release
2.0 was not measured. The saving over the whole run was not measured,
since release 2.0's sign-off runs count activity only in the window and no
run without it was made.

The attribution is not part of the repository and has no bad case. It was
checked only by giving no change on release 1.2 against itself, and the
rest of each level's change is taken as the difference. The enable shares come from the
sign-off's two-state activity without delays. Each copy of the partition
counts with its own run's figure, so no difference between ``u_group0`` and
``u_group3`` is seen. Standby has the limits that power-1 gives. No other
corner was run.

Both sign-off runs of release 2.0 fail for reasons outside power. The
partition fails ``record`` (``power_mw`` 52.29 against the 20.052 recorded at
fab5d48, and 12,974 excepted endpoints against 12,942). The top fails
``mutants`` (83.3% caught against 85%), ``levels`` (the partition's FAIL)
and ``record`` (``power_mw`` 242.91 against 122.42, and 6,356 excepted
endpoints against 6,352). Its ``lvs`` passed. The sign-off's IR check passed
at both levels in the window, at 1.022% at the top and 0.151% in the
partition.

The standby target stays open. Gating a few of the 1,120 free-clock flops
would close the 0.36 mW, for example the four ``hit_data_q`` banks (2.08 mW
in standby by the plan), which needs the sequential proof of finding C16.
