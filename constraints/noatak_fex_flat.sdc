# Read after the layout constraints by the top's timing ECO alone, on
# sign-off's own extraction of the routed top.
#
# Flat timing of both levels counts the port budgets from the mean clock
# arrival over every register, the partitions' included, while the top's own
# runs count them over the top's registers. In signoff-20 flat timing read
# the hold of trig_time, ro_ready and test_scan_in[24] up to 0.046 ns short at
# the fast corner, and the setup of test_scan_out[27] 0.028 ns short at the
# slow corner (its reference a partition's register at 2.147 ns), where the
# top's own sign-off met them. With a reference 0.1 ns away the ECO read the
# worst of these inputs' hold at +0.070 ns, so the two references lie about
# 0.2 ns apart, as the layout's output hold reference of -0.3 ns in
# noatak_fex.sdc already allows for. The ECO therefore repairs the inputs
# that the top's own registers take against a reference 0.3 ns earlier for
# hold, and the scan outputs against one 0.3 ns later for setup. Sign-off and
# the other flow stages keep the budgets of noatak_fex.sdc.
source /opt/signoff/sdc.tcl
set flat_margin 0.3
set flat_clock [at_mean_arrival clk_core]
set flat_period [get_property [get_clocks clk_core] period]
# outside shift the scan ports get 10% of the period, as in noatak_fex.sdc
set flat_test_delay [expr {0.1 * $flat_period}]

set flat_inputs [get_ports {trig_valid trig_time* ro_ready}]
set flat_outputs {}
for {set chain 0} {$chain < 28} {incr chain} {
  lappend flat_outputs [get_ports "test_scan_out\[$chain\]"]
}
# chains 24 to 27 start and end in the top
for {set chain 24} {$chain < 28} {incr chain} {
  lappend flat_inputs [get_ports "test_scan_in\[$chain\]"]
}
set_input_delay {*}$flat_clock -min [expr {-$flat_margin}] $flat_inputs
set_output_delay {*}$flat_clock -max [expr {$flat_test_delay + $flat_margin}] $flat_outputs
