# Cells that a repair has put on an SRAM are moved off it before legalization, to the side that is nearest to the
# cells they connect to. The resizer places buffers along each net's Steiner tree, which crosses the SRAM column, and
# the detailed placer then takes the nearest legal site: above, below or west of the macro, whichever is closest to
# the buffer, not to its net. In run 012's trial f1, 460 buffers stood on the SRAMs after the repair at placement,
# and buffers between a pin channel and the switch strip were legalized into the next channel, so that their nets
# crossed an SRAM upright: 511 of the 723 global routing overflows lay over the west ends of the middle pair of SRAMs.
# Here each such cell goes just outside the macro's north, south or west edge (the east edge is the core's), at the
# point of that edge nearest to it, choosing the side that gives the least Manhattan distance to the pins of its nets.
#
# The pin channels hold their own banks' cells only: the cells of the two banks, and cells whose every load is one of
# those cells or one of the pair's SRAMs (tie cells, the bank registers' clock leaves, fanout buffers of their inputs).
# A cell that only those cells and SRAMs drive serves the channel too: a buffer that the repair put on the read data
# between an SRAM's output and the switches at the mouth. A cell on an SRAM is judged for that SRAM's channel, and a
# cell that serves a channel goes into it wherever a side allows. Before, a buffer that the repair put at an SRAM's
# pin stood on the macro, served no channel and went to the column's west edge, so that the pin drove the whole
# channel: in run 019's pass p10, 13 B_DOUT pins broke the SRAM's 64 fF limit (162.5 fF), and in run 020's pass p11
# eleven B_DOUT pins had their only load, such a buffer, 527 to 704 um away after the repair at placement (trial t5:
# none over 314 um, the read data registers). Hold cells on the SRAMs' inputs met the same fate (run 019: A_DIN slew
# 1.685 ns against 0.595, a hold cell 641 um from the pin on p9).
# Any other cell in a channel, and any cell lifted off an SRAM that would land in a channel it does not serve, leaves
# the column at its mouth (west of the SRAMs, at the same height) or above its top, whichever is nearer to its nets.
# In run 012 the repair's wire and fanout buffers of nets that cross the column stood in the channels (711 cells in
# the release pass's resized database), where the channel's own wires run.

proc rtr_lift_off_macros { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set margin [expr { round(2 * $dbu) }]
  set macros {}
  set srams {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend srams $inst
    }
  }
  if { ![llength $macros] } {
    utl::error FLW 764 "no macros found"
  }

  # pin channels: box, bank prefixes and SRAMs of each pair
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]
  set channels {}
  set column_west [$core xMax]
  set column_top [$core yMin]
  foreach sram $srams {
    set column_west [expr { min($column_west, [[$sram getBBox] xMin]) }]
    set column_top [expr { max($column_top, [[$sram getBBox] yMax]) }]
  }
  foreach {lower upper} $srams {
    set prefixes {}
    foreach sram [list $lower $upper] {
      lappend prefixes "[join [lrange [split [$sram getName] /] 0 end-2] /]/"
    }
    lappend channels [dict create \
      box [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]] \
      prefixes $prefixes srams [list $lower $upper]]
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

  # index of the channel that holds a point, or -1
  proc rtr_channel_at { x y channels } {
    set index 0
    foreach channel $channels {
      lassign [dict get $channel box] cx1 cy1 cx2 cy2
      if { $x >= $cx1 && $x < $cx2 && $y >= $cy1 && $y < $cy2 } {
        return $index
      }
      incr index
    }
    return -1
  }


  # whether a cell serves channel index: its every load is one of the channel's own cells or SRAMs, or every driver
  # of its inputs is (the first buffers of the read data on its way out of the channel)
  proc rtr_serves { inst index own channels } {
    set srams_here [dict get [lindex $channels $index] srams]
    # an antenna diode serves the channel of the SRAM pin or own cell on its net (flow/macro_diodes.tcl)
    if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { ([dict exists $own $cell] && [dict get $own $cell] == $index) || [lsearch -exact $srams_here $cell] >= 0 } {
            return 1
          }
        }
      }
      return 0
    }
    foreach side {output input} {
      set all 1
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
          continue
        }
        if { ($side eq "output" && ![$iterm isOutputSignal]) || ($side eq "input" && ![$iterm isInputSignal]) } {
          continue
        }
        if { [$net getBTermCount] } {
          set all 0
        }
        # the loads of an output, the drivers of an input
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if { $cell eq $inst || ($side eq "input" && ![$other isOutputSignal]) } {
            continue
          }
          incr count
          if { !([dict exists $own $cell] && [dict get $own $cell] == $index) && [lsearch -exact $srams_here $cell] < 0 } {
            set all 0
          }
        }
      }
      if { $all && $count } {
        return 1
      }
    }
    return 0
  }

  # the pins that a cell's signal nets reach: a macro's pin where it stands, other cells at their origin
  proc rtr_net_points { inst } {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        if { [$other getInst] eq $inst } {
          continue
        }
        if { [[[$other getInst] getMaster] isBlock] } {
          lassign [$other getAvgXY] found px py
          lappend points [list $px $py]
        } else {
          lappend points [[$other getInst] getLocation]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [$box xMin] [$box yMin]]
      }
    }
    return $points
  }

  # cells of each channel's own banks, then every cell in the channel whose loads are all the channel's own
  set own [dict create]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isFiller] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set index 0
    foreach channel $channels {
      foreach prefix [dict get $channel prefixes] {
        if { [string first [string map {\\ {}} $prefix] $name] == 0 } {
          dict set own $inst $index
        }
      }
      incr index
    }
    if { [dict exists $own $inst] } {
      continue
    }
    lassign [$inst getLocation] x y
    set index [rtr_channel_at [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }] $channels]
    # a cell on an SRAM is judged for the channel of that SRAM's pair
    if { $index < 0 } {
      set w [$master getWidth]
      set h [$master getHeight]
      set pair 0
      foreach channel $channels {
        foreach sram [dict get $channel srams] {
          set box [$sram getBBox]
          if { $x < [$box xMax] && $x + $w > [$box xMin] && $y < [$box yMax] && $y + $h > [$box yMin] } {
            set index $pair
          }
        }
        incr pair
      }
    }
    if { $index >= 0 } {
      lappend candidates [list $inst $index]
    }
  }
  set changed 1
  while { $changed } {
    set changed 0
    set left {}
    foreach entry $candidates {
      lassign $entry inst index
      if { [rtr_serves $inst $index $own $channels] } {
        dict set own $inst $index
        set changed 1
      } else {
        lappend left $entry
      }
    }
    set candidates $left
  }

  set moved 0
  set cleared 0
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
    # a cell overlapping a macro, also one that stands in the gap of less than a row between two pairs
    set on {}
    foreach m $macros {
      lassign $m mx1 my1 mx2 my2
      if { $x < $mx2 && $x + $w > $mx1 && $y < $my2 && $y + $h > $my1 } {
        set on $m
        break
      }
    }
    set channel [rtr_channel_at $cx $cy $channels]
    set serves -1
    if { [dict exists $own $inst] } {
      set serves [dict get $own $inst]
    }
    if { $on eq {} && ($channel < 0 || $channel == $serves) } {
      continue
    }
    set points [rtr_net_points $inst]
    set places {}
    if { $on ne {} } {
      lassign $on mx1 my1 mx2 my2
      lappend places [list $x [expr { $my2 + $margin }]] [list $x [expr { $my1 - $margin - $h }]] \
        [list [expr { $mx1 - $margin - $w }] $y]
    }
    lappend places [list [expr { $column_west - $margin - $w }] $y] [list $x [expr { $column_top + $margin }]]
    set best {}
    set best_cost 0
    set best_home 0
    foreach place $places {
      lassign $place nx ny
      if { [rtr_blocked $nx $ny [expr { $nx + $w }] [expr { $ny + $h }] $macros $core] } {
        continue
      }
      set landing [rtr_channel_at [expr { $nx + $w / 2 }] [expr { $ny + $h / 2 }] $channels]
      if { $landing >= 0 && $landing != $serves } {
        continue
      }
      set cost 0
      foreach point $points {
        set cost [expr { $cost + abs([lindex $point 0] - $nx) + abs([lindex $point 1] - $ny) }]
      }
      # a cell that serves a channel goes into it wherever a side allows
      set home [expr { $serves >= 0 && $landing == $serves }]
      if { $best eq {} || $home > $best_home || ($home == $best_home && $cost < $best_cost) } {
        set best $place
        set best_cost $cost
        set best_home $home
      }
    }
    if { $best eq {} } {
      incr stuck
      continue
    }
    $inst setLocation {*}$best
    if { $on ne {} } {
      incr moved
    } else {
      incr cleared
    }
  }
  utl::info FLW 765 "$moved cells moved off the SRAMs to the side nearest their nets"
  utl::info FLW 769 "$cleared cells moved out of pin channels they do not serve"
  if { $stuck } {
    utl::error FLW 766 "$stuck cells on the SRAMs or in the pin channels found no free side"
  }

  # Buffers in front of a channel's mouth that do not serve that channel leave it, to the nearest point in front of
  # the SRAM below or above, mirrored about the mouth's edge so that they keep their spacing. In run 020's pass p11
  # (flow of run 019), the repair at placement took the cells in the 60 um before the mouth of channel 2 from 39.1%
  # of its area to 85.5%, with 121 sg13g2_buf_8: wire buffers of nets that run up or down the column's west edge to
  # other channels (from the switches and banks, 62 of them lifted off the SRAMs to the column's edge), and of the
  # switches' selectors for other channels. Detailed routing left most of its violations at such mouths (runs 018
  # and 019), where the channel's own 250 or so nets turn into it. With this and the rules above, the same repair in
  # trial t5 left the four mouths at 38.0%, 45.7%, 44.1% and 39.7% (p11: 46.3%, 71.3%, 85.5% and 58.4%). Clock nets
  # and tree buffers are left alone, so as not to change the trees.
  set depth [expr { round((([info exists ::env(RTR_MOUTH_UM)]) ? $::env(RTR_MOUTH_UM) : 60.0) * $dbu) }]
  set mouths {}
  foreach channel $channels {
    lassign [dict get $channel box] cx1 cy1 cx2 cy2
    lappend mouths [list [expr { $cx1 - $depth }] $cy1 $cx1 $cy2]
  }
  set mouth_cleared 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$inst isFixed] || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]] } {
      continue
    }
    set w [$master getWidth]
    set h [$master getHeight]
    lassign [$inst getLocation] x y
    set cx [expr { $x + $w / 2 }]
    set cy [expr { $y + $h / 2 }]
    set index -1
    set number 0
    foreach mouth $mouths {
      lassign $mouth mx1 my1 mx2 my2
      if { $cx >= $mx1 && $cx < $mx2 && $cy >= $my1 && $cy < $my2 } {
        set index $number
        break
      }
      incr number
    }
    if { $index < 0 } {
      continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set clock 1
      }
    }
    set points [rtr_net_points $inst]
    if { $clock || [regexp {^(clkbuf|clkload|clock_|rtr_sram_clock)} [$inst getName]] || ([dict exists $own $inst] && [dict get $own $inst] == $index) || [rtr_serves $inst $index $own $channels] } {
      continue
    }
    lassign [lindex $mouths $index] mx1 my1 mx2 my2
    set best {}
    set best_cost 0
    foreach ny [list [expr { $my1 - $margin - $h - ($y - $my1) }] [expr { $my2 + $margin + ($my2 - $y - $h) }]] {
      if { [rtr_blocked $x $ny [expr { $x + $w }] [expr { $ny + $h }] $macros $core] } {
        continue
      }
      set cost 0
      foreach point $points {
        set cost [expr { $cost + abs([lindex $point 0] - $x) + abs([lindex $point 1] - $ny) }]
      }
      if { $best eq {} || $cost < $best_cost } {
        set best $ny
        set best_cost $cost
      }
    }
    if { $best ne {} } {
      $inst setLocation $x $best
      incr mouth_cleared
    }
  }
  utl::info FLW 919 "$mouth_cleared buffers moved out of channel mouths they do not serve"

  # Each channel is fenced with the own cells that stand in it until the next legalization is done
  # (rtr_release_channels). Without the fences the legalizer pushed cells from the crowded mouths back into the
  # channels: on the release pass's resized database, 148 of the 290 cells moved out.
  set members [dict create]
  dict for {inst index} $own {
    # fixed cells (the SRAM pin diodes) stay out: as members they made the legalizer move the others about three
    # times as far
    if { [$inst isFixed] } {
      continue
    }
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    if { [rtr_channel_at [expr { $x + [$master getWidth] / 2 }] [expr { $y + [$master getHeight] / 2 }] $channels] == $index } {
      dict lappend members $index $inst
    }
  }
  set index 0
  foreach channel $channels {
    set region [odb::dbRegion_create $block pin_channel$index]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[dict get $channel box]
    set group [odb::dbGroup_create $region pin_channel$index]
    if { [dict exists $members $index] } {
      foreach inst [dict get $members $index] {
        $group addInst $inst
      }
    }
    incr index
  }
  utl::info FLW 770 "pin channels fenced with [dict size $own] own cells until legalization"
}

# the fences of rtr_lift_off_macros, once the cells are legalized
proc rtr_release_channels { } {
  set block [ord::get_db_block]
  set released 0
  foreach region [$block getRegions] {
    if { [string match pin_channel* [$region getName]] } {
      foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
      }
      odb::dbRegion_destroy $region
      incr released
    }
  }
  if { !$released } {
    utl::error FLW 771 "no pin channel fences to release"
  }
}
