# tie pairs of REVISION beside their read cells, Metal2 between the pins kept free

if {![info exists REVISION_TIES]} {
  set REVISION_TIES u_cfg_regs.u_revision
}
if {![info exists REVISION_BITS]} {
  set REVISION_BITS 16
}

# um around the read cell searched for a place
if {![info exists REVISION_PAIR_REACH]} {
  set REVISION_PAIR_REACH 40
}

# output pin shapes on the pin layer of a master placed at x y
proc tie_pin_boxes {master orient x y layer} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
    }
  }
  return $boxes
}

proc boxes_bound {boxes} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

proc boxes_overlap {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set revision_block [ord::get_db_block]
set revision_tech [ord::get_db_tech]
set dbu [$revision_block getDbUnitsPerMicron]
set pin_layer [$revision_tech findRoutingLayer 1]
set path_layer [$revision_tech findRoutingLayer 2]
set cut_layer [$path_layer getLowerLayer]
set path_width [$path_layer getWidth]
set path_spacing [$path_layer getSpacing]

# cells of each bit
set tie_pattern [format {^%s\.g_bit\[([0-9]+)\]\.u_(high|low)$} [string map {. \\.} $REVISION_TIES]]
set ties [dict create]
foreach inst [$revision_block getInsts] {
  if {[regexp $tie_pattern [string map {\\ {}} [$inst getName]] -> bit role]} {
    dict set ties $bit $role $inst
  }
}

# the narrowest landing of a single Via1 on the pin layer
set landing {}
foreach via [$revision_tech getVias] {
  set cuts 0
  set bottom {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $cut_layer} {
      incr cuts
    } elseif {[$box getTechLayer] eq $pin_layer} {
      set bottom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$cuts == 1 && [llength $bottom] &&
      ($landing eq {} || [lindex $bottom 2] - [lindex $bottom 0] < [lindex $landing 2] - [lindex $landing 0])} {
    set landing $bottom
  }
}
if {$landing eq {}} {
  error "no single-cut via from [$pin_layer getName] to [$path_layer getName]"
}

set track_grid [$revision_block findTrackGrid $path_layer]
set track_x [$track_grid getGridX]
set track_origin [lindex $track_x 0]
set track_step [expr {[lindex $track_x 1] - [lindex $track_x 0]}]

# bits, their driving cell and where they are read
set bits {}
set reach [expr {round($REVISION_PAIR_REACH * $dbu)}]
for {set bit 0} {$bit < $REVISION_BITS} {incr bit} {
  foreach role {high low} {
    if {![dict exists $ties $bit $role]} {
      error "REVISION bit $bit has no cell u_$role in $REVISION_TIES, so it has no pair of its own"
    }
  }
  set driving {}
  set loads {}
  foreach role {high low} {
    set inst [dict get $ties $bit $role]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$others > 0} {
        lappend driving $role
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            lappend loads $load
          }
        }
      }
    }
  }
  if {[llength $driving] != 1} {
    error "REVISION bit $bit: [llength $driving] cells of the pair drive loads, not one"
  }
  set x 0
  set y 0
  foreach load $loads {
    set box [$load getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [expr {max(1, [llength $loads])}]
  set role [lindex $driving 0]
  set open [expr {$role eq "high" ? "low" : "high"}]
  lappend bits [list $bit [dict get $ties $bit $role] [dict get $ties $bit $open] \
    [expr {$x / $count}] [expr {$y / $count}]]
}

# fixed cells, hard blockages and special net shapes near the read cells
set read_x [lmap entry $bits {lindex $entry 3}]
set read_y [lmap entry $bits {lindex $entry 4}]
set border [expr {$reach + 10 * $path_spacing}]
set area [list [expr {[tcl::mathfunc::min {*}$read_x] - $border}] [expr {[tcl::mathfunc::min {*}$read_y] - $border}] \
  [expr {[tcl::mathfunc::max {*}$read_x] + $border}] [expr {[tcl::mathfunc::max {*}$read_y] + $border}]]
set taken {}
foreach inst [$revision_block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$halo ne "NULL"} {
    set grown [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  if {[boxes_overlap $grown [list $area]]} {
    lappend taken $grown
  }
}
foreach blockage [$revision_block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set supply {}
foreach net [$revision_block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] ne $path_layer} continue
      set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      if {[boxes_overlap $box [list $area]]} {
        lappend supply $box
      }
    }
  }
}

# The open cell is mirrored so that its pin faces the driving one. The
# gap of at most two sites holds no logic cell, only fillers.
set margin [expr {$path_spacing + $path_width / 2}]
set placed {}
foreach entry $bits {
  lassign $entry bit source target target_x target_y
  set source_master [$source getMaster]
  set target_master [$target getMaster]
  set candidates {}
  foreach row [$revision_block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {abs($row_y + $height / 2 - $target_y) > $reach} continue
    set middle [expr {round(($target_x - $row_x) / double($site))}]
    set steps [expr {$reach / $site}]
    for {set index [expr {max(0, $middle - $steps)}]} {$index <= min([$row getSiteCount] - 1, $middle + $steps)} {incr index} {
      for {set gap 0} {$gap <= 2} {incr gap} {
        set x [expr {$row_x + $index * $site}]
        set width [expr {[$source_master getWidth] + $gap * $site + [$target_master getWidth]}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y + $height / 2 - $target_y)}]
        lappend candidates [list $cost $row $x $gap $width]
      }
    }
  }

  set found 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost row x gap width
    lassign [$row getOrigin] row_x row_y
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    if {$x + $width > $row_x + [$row getSiteCount] * $site} continue
    set span [list $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]
    if {[boxes_overlap $span $taken] || [boxes_overlap $span $placed]} continue

    set source_orient [$row getOrient]
    set target_orient [expr {$source_orient eq "R0" ? "MY" : "R180"}]
    set target_x0 [expr {$x + [$source_master getWidth] + $gap * $site}]
    set source_pins [tie_pin_boxes $source_master $source_orient $x $row_y $pin_layer]
    set target_pins [tie_pin_boxes $target_master $target_orient $target_x0 $row_y $pin_layer]

    # a Metal2 track over the open pin on which a Via1 lands inside the pin
    set aligned 0
    lassign $landing land_x0 land_y0 land_x1 land_y1
    foreach pin $target_pins {
      lassign $pin x0 y0 x1 y1
      if {$y1 - $y0 < $land_y1 - $land_y0} continue
      set low [expr {$x0 - $land_x0}]
      set high [expr {$x1 - $land_x1}]
      set track [expr {$track_origin + int(ceil(($low - $track_origin) / double($track_step))) * $track_step}]
      if {$track <= $high} {
        set aligned 1
        break
      }
    }
    if {!$aligned} continue

    # The reservation starts a spacing and a half wire past the driving pin:
    # the router still lands a Via1 anywhere on that pin, and no wire of
    # another net fits between its landing and the reservation.
    lassign [boxes_bound $source_pins] s_x0 s_y0 s_x1 s_y1
    lassign [boxes_bound $target_pins] t_x0 t_y0 t_x1 t_y1
    set reserved [list [expr {$s_x1 + $margin}] [expr {min($s_y0, $t_y0) - $margin}] \
      [expr {$t_x1 + $margin}] [expr {max($s_y1, $t_y1) + $margin}]]
    lassign $reserved r_x0 r_y0 r_x1 r_y1
    set clearance [list [expr {$r_x0 - $path_spacing}] [expr {$r_y0 - $path_spacing}] \
      [expr {$r_x1 + $path_spacing}] [expr {$r_y1 + $path_spacing}]]
    if {[boxes_overlap $clearance $supply]} continue

    $source setOrient $source_orient
    $source setLocation $x $row_y
    $target setOrient $target_orient
    $target setLocation $target_x0 $row_y
    foreach inst [list $source $target] {
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
    }
    odb::dbObstruction_create $revision_block $path_layer {*}$reserved
    lappend placed $span
    puts [format "revision pair bit %d: %s at (%.2f, %.2f) %s, %s %d sites east, %.1f um from the read cell,\
      %s kept free from x %.3f to %.3f and y %.3f to %.3f" $bit [lindex [split [$source getName] .] end] \
      [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] $source_orient \
      [lindex [split [$target getName] .] end] $gap [expr {$cost / double($dbu)}] [$path_layer getName] \
      [expr {$r_x0 / double($dbu)}] [expr {$r_x1 / double($dbu)}] [expr {$r_y0 / double($dbu)}] [expr {$r_y1 / double($dbu)}]]
    set found 1
    break
  }
  if {!$found} {
    error "REVISION bit $bit: no free place for its pair within $REVISION_PAIR_REACH um of the read cell"
  }
}

# the cells that the pairs pushed aside
detailed_placement
check_placement
foreach entry $bits {
  foreach inst [lrange $entry 1 2] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "[$inst getName] lost its place"
    }
  }
}
