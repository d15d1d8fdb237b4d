set DESIGN_NAME noatak_fex

# floorplan
# Pins stay where release 1.2's abstract has them, which the chip holds.
set PIN_ABSTRACT release/1.2/noatak_fex.lef
set PLACE_SITE CoreSite
set BLOCK_MASTER fex_group
set BLOCK_INSTANCES {u_group0 u_group1 u_group2 u_group3}
# The ADC inputs run from the south edge to the partitions' pins through
# this margin, with their hold buffers. At 10 um its few horizontal tracks
# overflowed in global routing (route-5).
set BLOCK_MARGIN_SOUTH 20
set BLOCK_MARGIN_WEST 40
set BLOCK_MARGIN_EAST 10
set BLOCK_CHANNEL 20
set BLOCK_ADC_BUS adc_data
set STRIP_MIN_HEIGHT 190
# The strip carries every wire between the partitions and the hub. Sized to
# 58% (260 um) it left global routing 88,000 tracks short, with Metal3 and
# Metal5 at 82% of their capacity. At 34% (352 um) the detailed router once
# closed the top and once left 44 violations over the west hit-buffer memory
# (route-8), where the hub's traffic passes under the memories, so it is
# sized to 30%. With the partitions at 820 um the outline stays near 4.5:1.
set CORE_UTILIZATION 30
# Repair grows the strip's cells by about 18%, mostly slew buffers on the nets
# that run along it, so the strip is sized for that growth.
set CELL_GROWTH 18
# Release 1.2's outline, which the chip holds. The strip above would grow by
# a row once the cells pass its area, as release 2.0's repair did by 90 cells.
set DIE_HEIGHT 1197.56
set STRIP_MACRO RM_IHPSG13_2P_256x32_c2_bm_bist
# The two hit-buffer memories stand 1,000 um apart about the middle. Side by
# side they left the strip 245 um for the traffic between the west units, the
# hub and the groups, and global routing overflowed by 3,009 tracks on Metal3
# and Metal5 below them (route-12). Apart, the hub between them has the
# strip's full height.
set STRIP_MACRO_GAP 1000
set MACRO_HALO {10 5}
set MAX_AREA_MM2 7.0
set ASPECT_RATIO {4.5 0.09}

# strip regions by unit, and a band along the north edge for the hub
set REGION_DENSITY 0.6
set TOP_REGIONS {
  west u_reg_port u_power_seq u_mbist_ctrl u_hk_reset u_power_reset ;
  group0 u_cfg_regs.bank[0] boundary[0] ;
  group1 u_cfg_regs.bank[1] boundary[1] ;
  group2 u_cfg_regs.bank[2] boundary[2] ;
  group3 u_cfg_regs.bank[3] boundary[3]
}
# the hub stands between these distances from the west and east edges, beside the memories
set HUB_WEST 1045
set HUB_EAST 545
set TOP_GUIDES {
  hub u_hit_buffer u_trigger_matcher u_raw_collect u_readout_framer
}
set STRIP_WINDOW 500
set STRIP_WINDOW_UTILIZATION 65

# pins
set PIN_LAYER_VERTICAL Metal4
set PIN_LAYER_HORIZONTAL Metal3
set CLOCK_SOUTH clk_core
set CLOCK_SOUTH_BETWEEN {1 2}
set PINS_NORTH {trig_* ro_*}
# Trigger pins stand at the west end of the memories and readout pins at the
# east end. Left to the pin placer, all of them went to the west end of the
# span and drew the hub after them.
set PINS_NORTH_WEST {trig_*}
set PINS_NORTH_EAST {ro_*}
set NORTH_PIN_SPAN 200
set PINS_WEST {clk_hk rst_* reg_* pwr_* test_*}
set PINS_SOUTH {adc_data clk_core}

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
set SCAN_FIRST 24
set SCAN_CHAINS {clk_core 4 clk_hk 1}
set SCAN_MAX_LENGTH 1300
set MAX_FANOUT 8
set SCAN_NO_END {*stage1*}

# power grid
set POWER_NET VDD_AON
set SWITCHED_NET VDD_SW
set GROUND_NET VSS
set PDN_STRAP_PITCH 75.6
set PDN_TOP_WIDTH 2.2
set PDN_MEMORY_WIDTH 2.0
set PDN_MEMORY_PITCH 12.0
set PDN_TM2_WIDTH 6.0
set PDN_TM2_PITCH 40.0
# space between the south margin's two straps (kit rule TM2.bR)
set PDN_TM2_WIDE_SPACE 5.0
set PDN_BRIDGE_OVERLAP 6.5

# placement
# The clock tree will clock every memory this much ahead of the flops, so
# placement times the memory pins with that advance.
set MEMORY_CLOCK_ADVANCE 0.8
# Each REVISION bit's tie pair stands beside the read cell with Metal2 kept
# free between its pins, so that a later release flips the bit in metal.
set REVISION_TIES u_cfg_regs.u_revision
# Global placement spreads the strip to 45%, which leaves room in every 500 um
# window for the buffers that repair adds and spreads the hub's wires.
set PLACE_DENSITY 0.45
# The placer may not add buffers of its own until repair, because they join no
# region and the regions leave the rest of the strip little room.
set GLOBAL_PLACEMENT_ARGS {-keep_resize_below_overflow 0}
# Long nets across the strip are cut every 400 um. Without a limit repair strung
# the register and BIST broadcasts through small buffers that ran back and forth
# along the strip (6.7 ns of buffers against 0.6 ns of ideal wire).
set REPAIR_DESIGN_ARGS {-max_wire_length 400}
# Every input keeps its port buffer, ADC inputs too: without one, hold
# repair put delay cells straight behind 42 of them, which sign-off counts
# as ports meeting logic (route-10). The 20 um south margin holds them.
# The regions guide global placement only. Held through repair, they pushed the
# buffers of the broadcasts out of the group stripes and far along the strip.
set PLACEMENT_ONLY_REGIONS {west group* hub}
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER TopMetal1
set TOP_SUPPLY_LAYER TopMetal2

# clock tree
set CTS_CLUSTER_SIZE 8
set CTS_ARGS {}
set HOLD_MARGIN 0.1

# routing
# The strip's cells stand at about a third of its area, so pin access takes
# little of the horizontal layers, which carry the strip's long traffic.
# Global routing keeps a reserve of 0.05 on Metal3 and Metal5 there.
set ROUTING_ADJUSTMENTS {Metal2 0.4 Metal3 0.05 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
# Whatever overflow global routing leaves is left to the detailed router,
# which must end with no violation.
set GLOBAL_ROUTE_ARGS {-allow_congestion}
set ANTENNA_DIODE sg13g2_antennanp
set ANTENNA_MARGIN 10
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Sign-off read the top's long broadcast paths up to 0.47 ns worse than the
# flow (route-9), so the routed repair aims 0.5 ns above zero.
set ECO_SETUP_MARGIN 0.5
set ECO_HOLD_MARGIN 0.05
set ECO_LIMIT_MARGIN 15
# the strip is at about a third utilization, so area is cheap against slack
set ECO_AREA_PER_PERIOD 20
# The routed repair stopped with setup 1.3 ns short on the long scan-input and
# register-write paths along the strip, judging new wires not worth routing
# (route-13), so it routes a round for any gain.
set ECO_ALL_GAINS 1

# timing ECO on sign-off's extraction of the routed top
# Sign-off's extraction reads the long paths along the strip worse than the
# router's own, so the last misses are repaired on it, with a small margin.
set ECO_TIMING_SETUP_MARGIN 0.05
set ECO_TIMING_HOLD_MARGIN 0.02
