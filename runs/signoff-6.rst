signoff-6, signoff-7 and flat-1: the whole sign-off of both levels
===================================================================

route-10 (commit e5452b9) laid out both levels with the RTL of commit
a89fc02, whose clock gates open in reset so that a random start state is
cleared in simulation. The routed repair aimed 0.35 ns above zero in the
partition and 0.5 ns at the top. The top of route-10 failed sign-off's
check of port buffers only: hold repair had put delay cells straight
behind 42 ADC inputs that had no port buffer::

    fail port_buffers: 42 ports meet logic with no buffer or pad between: adc_data[12], ...

route-11 (commit ac72868) laid the top out again with buffers on the ADC
inputs, in the 20 um south margin, against route-10's partition.

signoff-6 ran the partition of route-10 whole: ``SIGNOFF PASS fex_group``,
27 checks passed. signoff-7 ran the top of route-11 whole, with the
partition's views and signoff-6 for the partition: ``SIGNOFF OPEN
noatak_fex``, 28 checks passed and mutants open::

    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - ``fex_group`` (signoff-6)
     - ``noatak_fex`` (signoff-7)
   * - setup slack, slow corner, every mode
     - +0.161 ns
     - +0.105 ns
   * - hold slack, fast corner
     - +0.082 ns
     - +0.094 ns
   * - clock latency, skew (slow)
     - 1.46 ns, 0.36 ns
     - 1.99 ns, 0.32 ns
   * - power at the workload
     - 20.4 mW
     - 124.4 mW
   * - static IR drop
     - 0.08%
     - 0.45%
   * - DRC, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0
   * - lines, branches covered
     - 100%, 98.3%
     - 99.6%, 97.8%
   * - mutants caught (all, control)
     - 90%, 80%
     - 80%, 85%
   * - synthesized cells
     - 27,321
     - 22,251 (128,460 over all levels)

flat-1 timed the top's netlist with the four partitions from their own
netlists and parasitics (``make flat-timing``, the sign-off runs' files).
Shift mode meets setup at both corners; every other result misses::

    func  slow  setup -1.343 ns (TNS -15.74)  hold +0.015 ns
    func  fast  setup +2.202 ns               hold -0.072 ns (TNS -0.17)

The setup miss is on the template data from ``u_cfg_regs`` at the west end
of the strip into ``u_group3``'s ``tpl_data_q``, 4.4 mm away. The top
buffers these nets with small inverters whose slews reach 0.65 to 1.16 ns,
and the partition's Liberty view prices its input pins at a lighter slew,
so the top's own run passes the path that flat timing fails::

    max_length117577/X (sg13g2_buf_2)   0.365 pF  slew 1.162  delay 0.895
    rebuffer120666/Y (sg13g2_inv_2)     0.273 pF  slew 0.977  delay 1.520
    ...
    u_group3/input42711/X (sg13g2_buf_2) 0.230 pF slew 0.732  delay 0.790
    -1.343 slack (VIOLATED)

Of the 40 failing setup endpoints, 29 are ``u_group3``'s ``tpl_data_q``;
the rest are scan inputs (SCD) of partition flops fed from the top, and two
bits of ``hit_data_q``. The hold misses are at the top's outputs
``test_mbist_done``, ``test_mbist_fail`` and ``test_scan_out[24]`` at the
fast corner (-0.07 to -0.04 ns). The output budgets count from the mean
clock arrival of all registers, which in flat timing takes in the
partitions' registers too, so these outputs are held to a later edge than
in the top's own run, where they pass. Both misses stay open: the fixes are
a slew limit on the top's long nets in the flow's repair, or a register
stage for the template data at the middle of the strip, which needs an RTL
change after the freeze.
