# Metal2 around each REVISION bit's driving tie pin, beside its reservation

# The reservation that placement makes starts east of the driving pin, so the
# router could still run a wire of another net along the pin's side, within
# spacing of the stub that a later cut and reconnection needs (bit 15 of
# signoff-21's first top). Metal2 over the driving cell is therefore kept
# free above and below the pin, and the pin itself stays open for its via.
set clearance_block [ord::get_db_block]
set clearance_tech [ord::get_db_tech]
set clearance_layer [$clearance_tech findRoutingLayer 2]
set clearance_gap [$clearance_layer getSpacing]

set reservations {}
foreach obstruction [$clearance_block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $clearance_layer} {
    lappend reservations [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set cleared 0
foreach inst [$clearance_block getInsts] {
  if {![string match "$REVISION_TIES.*" [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue

    # driving pin and the reservation that starts just east of it
    set pin [$iterm getBBox]
    set pin_x1 [$pin xMax]
    set pin_y0 [$pin yMin]
    set pin_y1 [$pin yMax]
    set cell_x0 [[$inst getBBox] xMin]
    set found {}
    foreach reserved $reservations {
      lassign $reserved r_x0 r_y0 r_x1 r_y1
      if {$r_x0 >= $pin_x1 && $r_x0 - $pin_x1 <= 2 * $clearance_gap + [$clearance_layer getWidth] \
          && $r_y0 <= $pin_y1 && $pin_y0 <= $r_y1} {
        set found $reserved
        break
      }
    }
    if {$found eq {}} {
      error "[$inst getName]: no Metal2 reservation east of its driving pin"
    }
    lassign $found r_x0 r_y0 r_x1 r_y1
    if {$pin_y0 - $clearance_gap > $r_y0} {
      odb::dbObstruction_create $clearance_block $clearance_layer $cell_x0 $r_y0 $r_x0 [expr {$pin_y0 - $clearance_gap}]
      incr cleared
    }
    if {$pin_y1 + $clearance_gap < $r_y1} {
      odb::dbObstruction_create $clearance_block $clearance_layer $cell_x0 [expr {$pin_y1 + $clearance_gap}] $r_x0 $r_y1
      incr cleared
    }
  }
}
puts "revision clearance: $cleared boxes of [$clearance_layer getName] beside [llength $reservations] reservations"
