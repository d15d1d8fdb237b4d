# The mode comes from the wrapper of each sign-off mode. Without one, the
# functional periods apply with the scan enable free, which is what the
# layout flow needs so that shift paths get hold repair too.
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clocks
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set hk_period 40.0
} else {
  set core_period 6.25
  set hk_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_hk -period $hk_period [get_ports clk_hk]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# setup uncertainty is 3% of the period
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $hk_period}] [get_clocks clk_hk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_hk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode case analysis
switch $sdc_mode {
  func {
    # Functional operation with the groups powered. test_mbist stays free,
    # because BIST mode is entered and left while both clocks run.
    set_case_analysis 0 [get_ports {test_mode test_scan_en}]
  }
  standby {
    # groups off: the sequencer holds the clamps engaged
    set_case_analysis 0 [get_ports {test_mode test_scan_en test_mbist}]
    # The sequencer's clamped flag resets to 1, and the kit has no usable
    # flip-flop with an asynchronous set, so its flop stores the complement.
    # Q at 0 therefore means clamps engaged: every group output is held at 0
    # by its clamp and no path from an unpowered group is timed.
    set_case_analysis 0 [get_pins u_power_seq.clamped*/Q]
  }
  shift {
    # scan shift: reset synchronizers bypassed, clock gates open
    set_case_analysis 1 [get_ports {test_mode test_scan_en}]
  }
  bist {
    # a BIST run, with test_mbist held high
    set_case_analysis 1 [get_ports test_mbist]
    # BIST runs on the functional clocks with scan off, so the reset
    # synchronizers, clamps and clock gates work as in func
    set_case_analysis 0 [get_ports {test_mode test_scan_en}]
  }
  layout {
    # The layout flow closes every mode at once with the scan enable free, so
    # that scan paths get hold repair. test_mode is held at 0 because its
    # bypass paths (resets, clamps, clock gates) matter only in shift, at 40 ns.
    set_case_analysis 0 [get_ports test_mode]
  }
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# The cells' own limit of 2.5 ns at the slow corner left a long net of the
# BIST results at 2.58 ns under sign-off's extraction, so every net is held
# inside it. The test-mode net, which case analysis holds in the flow and
# repair therefore leaves alone, reached 1.61 ns.
set_max_transition 2.0 [current_design]

# partition inputs
# The template, configuration and BIST broadcasts run up to 4 mm along the
# strip into the partitions. An SDC cannot name a partition's pins, so their
# 0.4 ns slew limit stands in the partitions' timing views, where repair and
# sign-off's electrical check both read it.

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set hk_clock [at_mean_arrival clk_hk]

# The mean arrival of flat timing counts the partitions' registers, which the
# top's own run sees only through their views. At the fast corner they are
# clocked about 0.25 ns after the top's, so flat timing missed the output hold
# that the top met by 0.17 ns (flat-1). The layout therefore repairs the hold
# of the clk_core outputs against a reference 0.3 ns later.
if {$sdc_mode eq "layout"} {
  set output_hold -0.3
} else {
  set output_hold 0.0
}

# adc
set_input_delay {*}$core_clock -max 2.5 [get_ports adc_data*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_data*]

# trigger
set_input_delay {*}$core_clock -max 3.1 [get_ports {trig_valid trig_time*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {trig_valid trig_time*}]

# readout link
set_output_delay {*}$core_clock -max 2.8 [get_ports {ro_data* ro_valid ro_last}]
set_output_delay {*}$core_clock -min $output_hold [get_ports {ro_data* ro_valid ro_last}]
set_input_delay {*}$core_clock -max 2.8 [get_ports ro_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports ro_ready]

# register port
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$hk_clock -max 22.0 $reg_inputs
set_input_delay {*}$hk_clock -min 0.0 $reg_inputs
set_output_delay {*}$hk_clock -max 22.0 $reg_outputs
set_output_delay {*}$hk_clock -min 0.0 $reg_outputs

# scan and bist ports
# The tester gets 40% of the shift period on each side. Chains 0 to 27 shift on
# clk_core (six in each group, then four in the top) and chain 28 on clk_hk.
# The scan ports carry data only in shift. The other modes give the tester
# 10% of the period, because the chains' ends stand in the groups up to
# 4 mm from the west pins and a tester ignores the ports outside shift.
if {$sdc_mode eq "shift"} {
  set test_delay [expr {0.4 * $core_period}]
  set hk_test_delay [expr {0.4 * $hk_period}]
} else {
  set test_delay [expr {0.1 * $core_period}]
  set hk_test_delay [expr {0.1 * $hk_period}]
}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend core_scan_in [get_ports "test_scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "test_scan_out\[$chain\]"]
}
set hk_scan_in [get_ports {test_scan_in[28]}]
set hk_scan_out [get_ports {test_scan_out[28]}]
set_input_delay {*}$core_clock -max $test_delay $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $test_delay $core_scan_out
set_output_delay {*}$core_clock -min $output_hold $core_scan_out
set_input_delay {*}$hk_clock -max $hk_test_delay $hk_scan_in
set_input_delay {*}$hk_clock -min 0.0 $hk_scan_in
set_output_delay {*}$hk_clock -max $hk_test_delay $hk_scan_out
set_output_delay {*}$hk_clock -min 0.0 $hk_scan_out
# bist results are read in bist mode, at 40% of the period like the scan ports
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] [get_ports {test_mbist_done test_mbist_fail}]
set_output_delay {*}$core_clock -min $output_hold [get_ports {test_mbist_done test_mbist_fail}]

# asynchronous and static ports
# Every bound below is one clk_core period, measured without clock latency,
# and the hold check is dropped because the source has no timing relation
# to the destination clock.
set async_bound $core_period

# Resets assert at any time and release through reset_sync in their own
# domain, or drive the domain directly in test mode.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports {rst_core_n rst_hk_n}]
# reset release is resynchronized, so hold has no meaning here
set_false_path -hold -from [get_ports {rst_core_n rst_hk_n}]

# test_mbist changes while both clocks run, and only mbist_ctrl's
# synchronizer reads it.
set_max_delay -ignore_clock_latency $async_bound -from [get_ports test_mbist]
# The scan enable switches only while the clocks run at the shift period, so
# the layout flow, which leaves it free, bounds it to that period. Every
# sign-off mode holds it by case analysis or runs at the shift period.
if {$sdc_mode eq "layout"} {
  set shift_period 40.0
  set_max_delay -ignore_clock_latency $shift_period -from [get_ports test_scan_en]
}
# test inputs have no hold relation to either clock
set_false_path -hold -from [get_ports {test_mode test_scan_en test_mbist}]

# The load switch reacts in microseconds, so the bound only keeps the path
# short and timed.
set_max_delay -ignore_clock_latency $async_bound -to [get_ports pwr_sw_en]
# pwr_sw_en has no receiving clock
set_false_path -hold -to [get_ports pwr_sw_en]

# clock domain crossings
# clk_core and clk_hk are asynchronous. Every path between them ends in a
# two-flop synchronizer or in data held stable and qualified by one (the
# handshake pair and its address, data and read-data holds, the group-up
# flag, the clamp enable and the group reset request). Each path is bounded
# to one clk_core period so that the value settles within the first cycle
# of the receiving synchronizer.
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_hk] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_hk] -to [get_clocks clk_core]
# acknowledge and read data back into clk_hk
set_max_delay -ignore_clock_latency $async_bound -from [get_clocks clk_core] -to [get_clocks clk_hk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hk]

# The group reset request asserts the groups' reset synchronizers from the
# sequencer's clk_hk flop at the west end, up to 4 mm from the east group.
# The sequencer holds each step for at least one clk_hk cycle (50 ns) and the
# release is synchronized again in clk_core, so two clk_core periods bound it.
set_max_delay -ignore_clock_latency [expr {2 * $core_period}] -from [get_cells u_power_seq.reset_request*]
