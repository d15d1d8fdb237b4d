# The mode comes from the wrapper of each sign-off mode. Without one, the
# test inputs stay free and the functional period applies, as the layout
# flow needs.
if {![info exists sdc_mode]} {
  set sdc_mode layout
}
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# clock
if {$sdc_mode eq "shift"} {
  set core_period 40.0
} else {
  set core_period 6.25
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# setup uncertainty is 3% of the period
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode case analysis
switch $sdc_mode {
  func {
    # Functional operation with scan off. bist_en stays free, because BIST
    # mode is entered and left while the clock runs.
    set_case_analysis 0 [get_ports {test_mode test_scan_en}]
  }
  shift {
    # scan shift with the clock gates open
    set_case_analysis 1 [get_ports {test_mode test_scan_en}]
  }
  bist {
    # a BIST run, with bist_en held high
    set_case_analysis 1 [get_ports bist_en]
  }
}

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# adc
# The samples come straight from the top's adc_data pins (2.5 ns) through
# the port buffers in the 10 um margin below the group, which are given
# 0.3 ns.
set_input_delay {*}$core_clock -max 2.8 [get_ports adc_data*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_data*]

# ports to and from the top
# Every other port is joined to a flip-flop in the top, through the clamps
# for outputs. The top's flop, wires and clamp take 60% of the period
# (3.75 ns at 6.25 ns), so the group keeps 40% on its own side.
set outside [expr {0.6 * $core_period}]
set top_inputs [get_ports {ts_time* cfg_strip* tpl_req tpl_strip* tpl_addr* tpl_data* raw_req_valid raw_req_ring raw_req_time* raw_req_len* bist_en bist_geom bist_port bist_op* bist_addr* bist_data bist_clear test_scan_in*}]
set top_outputs [all_outputs]
set_input_delay {*}$core_clock -max $outside $top_inputs
set_input_delay {*}$core_clock -min 0.0 $top_inputs
set_output_delay {*}$core_clock -max $outside $top_outputs
set_output_delay {*}$core_clock -min 0.0 $top_outputs

# group reset
# The top's reset synchronizer for a group stands at the group's rst_n pin,
# so the release reaches the pin 25% of the period after the clock edge and
# the group keeps 75% for its reset tree.
set reset_outside [expr {0.25 * $core_period}]
set_input_delay {*}$core_clock -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

# static ports
# test_mode and test_scan_en come from top-level pins that hold still within
# a mode. They are bounded without clock latency and have no hold check.
# The scan enable switches only while the clock runs at the shift period, and
# test_mode only between modes with the clocks stopped, so both are bounded
# to the shift period in every mode that leaves them free. A bound of one
# functional period would have repair chase 6.25 ns over the whole partition,
# where the enable needs a tree for its fanout only.
set shift_period 40.0
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {test_mode test_scan_en}]
# static inputs have no hold relation to clk_core
set_false_path -hold -from [get_ports {test_mode test_scan_en}]
