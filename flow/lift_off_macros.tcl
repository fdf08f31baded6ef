# Cells that a repair has put on an SRAM are moved off it before legalization, to the side that is nearest to the
# cells they connect to. The resizer places buffers along each net's Steiner tree, which crosses the SRAM column, and
# the detailed placer then takes the nearest legal site: above, below or west of the macro, whichever is closest to
# the buffer, not to its net. In run 012's trial f1, 460 buffers stood on the SRAMs after the repair at placement,
# and buffers between a pin channel and the switch strip were legalized into the next channel, so that their nets
# crossed an SRAM upright: 511 of the 723 global routing overflows lay over the west ends of the middle pair of SRAMs.
# Here each such cell goes just outside the macro's north, south or west edge (the east edge is the core's), at the
# point of that edge nearest to it, choosing the side that gives the least Manhattan distance to the pins of its nets.

proc rtr_lift_off_macros { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr { round(2 * $dbu) }]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if { ![llength $macros] } {
    utl::error FLW 764 "no macros found"
  }

  # a box overlaps a macro, or leaves the core
  proc rtr_blocked { x1 y1 x2 y2 macros core } {
    if { $x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax] } {
      return 1
    }
    foreach m $macros {
      lassign $m mx1 my1 mx2 my2
      if { $x1 < $mx2 && $x2 > $mx1 && $y1 < $my2 && $y2 > $my1 } {
        return 1
      }
    }
    return 0
  }

  set moved 0
  set stuck 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$inst isFixed] } {
      continue
    }
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] x y
    set cx [expr { $x + $w / 2 }]
    set cy [expr { $y + $h / 2 }]
    set on {}
    foreach m $macros {
      lassign $m mx1 my1 mx2 my2
      if { $cx > $mx1 && $cx < $mx2 && $cy > $my1 && $cy < $my2 } {
        set on $m
        break
      }
    }
    if { $on eq {} } {
      continue
    }
    # the pins that this cell's nets reach
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] ne $inst } {
          lappend points [[$other getInst] getLocation]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    lassign $on mx1 my1 mx2 my2
    set candidates [list \
      [list $x [expr { $my2 + $margin }]] \
      [list $x [expr { $my1 - $margin - $h }]] \
      [list [expr { $mx1 - $margin - $w }] $y]]
    set best {}
    set best_cost 0
    foreach candidate $candidates {
      lassign $candidate nx ny
      if { [rtr_blocked $nx $ny [expr { $nx + $w }] [expr { $ny + $h }] $macros $core] } {
        continue
      }
      set cost 0
      foreach point $points {
        set cost [expr { $cost + abs([lindex $point 0] - $nx) + abs([lindex $point 1] - $ny) }]
      }
      if { $best eq {} || $cost < $best_cost } {
        set best $candidate
        set best_cost $cost
      }
    }
    if { $best eq {} } {
      incr stuck
      continue
    }
    $inst setLocation {*}$best
    incr moved
  }
  utl::info FLW 765 "$moved cells moved off the SRAMs to the side nearest their nets"
  if { $stuck } {
    utl::error FLW 766 "$stuck cells on the SRAMs found no free side"
  }
}
