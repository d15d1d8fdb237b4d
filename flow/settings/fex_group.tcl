set DESIGN_NAME fex_group

# floorplan
# Pins stay where release 1.2's abstract has them, which the chip holds.
set PIN_ABSTRACT release/1.2/fex_group.lef
set PLACE_SITE CoreSite
# Lower than the plan's 1,036 um and wider, so that the top's strip can be
# taller within the 4.5:1 outline.
set DIE_HEIGHT 792
# Release 1.2's outline, which the chip holds; utilization follows the cells.
set DIE_WIDTH 1341.6
set CORE_MARGIN 10
set CORE_UTILIZATION 62
# measured from synthesis to the routed partition (7.5% in route-10)
set CELL_GROWTH 8
set MACRO_HALO {5 5}
set MACRO_CHANNEL 80
set CHANNEL_DENSITY 0.6
set MIN_PIN_CHANNEL 40
set MACRO_TEMPLATE RM_IHPSG13_1P_64x64_c2_bm_bist
# depth west of the column and the share of it that cells may fill
set MOUTH_BLOCKAGE {120 50}
# share of the rows above the top memory that cells may fill, so that the
# routed repair and the spares find room there
set PIN_BAND_DENSITY 60
# Each memory stands alone and faces the gap below it, which holds its
# read-data logic against the pins and the units listed for it, from south to
# north and separated by commas. Two templates facing one channel sent each
# splitter's wires past the memories' east ends to the gaps where the placer
# had spread it (route-10). The shares split the height left over.
set COLUMN_PAIRS 0
set GAP_UNITS {strip[0].u_strip.u_splitter , strip[1].u_strip.u_splitter , }
set GAP_DENSITY 0.7
set GAP_SHARES {0.2 0.2 1.5 0.5}
# The channel east of the column carries the strips' wires north past the
# memories' east ends. At 22 um it overflowed on Metal2 and Metal4 (route-12).
set MACRO_EAST_CHANNEL 30
set MACRO_RING RM_IHPSG13_2P_256x32_c2_bm_bist

# pins
set PIN_LAYER_VERTICAL Metal4
set PIN_LAYER_HORIZONTAL Metal3
set PIN_NORTH_MIDDLE clk_core
set PIN_PITCH 1.68
set PINS_NORTH {clk_core rst_n ts_time cfg_* tpl_* raw_* hit_* bist_* test_*}
set PINS_SOUTH {adc_data}

# scan
set SCAN_FLOPS {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set SCAN_ENABLE test_scan_en
set SCAN_IN test_scan_in
set SCAN_OUT test_scan_out
set SCAN_CHAINS {clk_core 6}
set SCAN_MAX_LENGTH 1300
set MAX_FANOUT 8
set SCAN_NO_END {*stage1*}

# power grid
set POWER_NET VDD_SW
set GROUND_NET VSS
set PDN_STRAP_PITCH 75.6
set PDN_TOP_WIDTH 2.2
set PDN_MEMORY_WIDTH 2.0
set PDN_MEMORY_PITCH 12.0

# placement
# The clock tree will clock every memory this much ahead of the flops, so
# placement times the memory pins with that advance.
set MEMORY_CLOCK_ADVANCE 0.8
set PLACE_DENSITY 0.66
# The placer adds no buffers. Those it added strung the BIST data net of all
# memories through nine small buffers, which repair then kept.
set GLOBAL_PLACEMENT_ARGS {-keep_resize_below_overflow 0}
set REPAIR_DESIGN_ARGS {}
# Repair may not put a cell into a region that the cell is not a member of, so
# the read-data regions end with global placement. Held through repair, they
# sent the buffers of the multiply logic round the memories.
set PLACEMENT_ONLY_REGIONS {read_data_*}
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set TOP_SUPPLY_LAYER TopMetal1

# clock tree
set CTS_CLUSTER_SIZE 8
set CTS_ARGS {}
# Data-input hold at the memories is 1.03 ns at the slow corner, so hold is
# repaired with a margin there as everywhere. Release 2.0's gated branches
# doubled the hold buffers at 0.1 ns (584 against 290) and took the partition
# to 63.2% of release 1.2's outline; at 0.07 ns the router's hold slack fell
# from 0.092 to 0.088 ns and utilization to 62.7% (0.05 ns gave 62.6% and
# 0.085 ns), and the final repair keeps its own margin of ECO_HOLD_MARGIN.
set HOLD_MARGIN 0.07

# routing
# Metal2 carries most pin access and slows the detailed router when crowded,
# so global routing leaves room on it. Metal3 keeps more: the template write
# bus crosses the strips to the memory column on it, and at 0.5 that band
# overflowed by 1,943 tracks. The detailed router closed route-12 with no
# violation at 0.55 and 0.3, so the reserve on both was lowered.
set ROUTING_ADJUSTMENTS {Metal2 0.45 Metal3 0.15 Metal4 0.15 Metal5 0.15}
# Global routing ends with overflow at the memory gaps' mouths, which the
# detailed router has closed without a violation in every run so far.
set GLOBAL_ROUTE_ARGS {-allow_congestion}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
# fillers only: decap cells break the Metal1 spacing rule M1.b
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# timing views
# The top must drive every input pin of the partition within this slew, which
# the views then carry as the pins' limit. Placement had taken input buffers
# far from their pins, and flat timing read the template data 1.45 ns later
# than the view (flat-1). The buffers now stay at their pins, and the views'
# tables are characterized across this slew.
set VIEW_INPUT_SLEW 0.4
# Held constant in every mode, so no path is timed from them, and the top's
# repair leaves their nets alone.
set VIEW_STATIC_INPUTS {test_mode}

# routed repair
# Sign-off reads wire capacitance 1.12 times the extraction at the slow
# corner, and read the partition's worst path 0.23 ns worse than the flow
# (signoff-5 on route-8), so the routed repair aims 0.35 ns above zero.
set ECO_SETUP_MARGIN 0.35
set ECO_HOLD_MARGIN 0.05
set ECO_LIMIT_MARGIN 15
