source [file dirname [info script]]/common.tcl

read_lefs
read_libraries slow
read_db $::env(FLOW_DIR)/final.odb

# cells without signal pins (fillers, decaps) stay out of the timing netlist
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$DESIGN_NAME.v

# Decap cells hold transistors, so the LVS netlist keeps every cell.
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/$DESIGN_NAME.pg.v
