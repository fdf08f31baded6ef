# Antenna diodes at the SRAMs' edges. The SRAM's LEF states its antenna values on Metal2 only, so check_antennas
# does not see the macro's own wiring on the other layers, and a route that reaches a pin from a higher metal can
# break the rule in the GDS while check_antennas passes. Every SRAM input gets an sg13g2_antennanp beside its pin,
# and every gate that an SRAM output drives gets one beside it, so that a diode joins each such net on the lowest
# metal near the gate. Each diode carries the pin it serves (property rtr_diode_pin), so the step can run again
# after a repair has added gates and then serves only the new pins.

proc rtr_macro_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    utl::error FLW 776 "no sg13g2_antennanp in the libraries"
  }
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]
  set origin [[$first_row getBBox] xMin]
  set width [expr { [$master getWidth] / $site_width }]

  # pins already served
  set served {}
  foreach inst [$block getInsts] {
    if { [$inst getMaster] eq $master } {
      set property [odb::dbStringProperty_find $inst rtr_diode_pin]
      if { $property ne "NULL" } {
        dict set served [$property getValue] 1
      }
    }
  }

  # row segments by lower edge, in sites
  set rows {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set orients [$box yMin] [$row getOrient]
    dict lappend rows [$box yMin] [list [expr { ([$box xMin] - $origin) / $site_width }] \
      [expr { ([$box xMax] - $origin) / $site_width }]]
  }
  set row_ys [lsort -integer [dict keys $rows]]

  # sites taken: fixed cells, and the gates that get a diode
  array set taken {}
  proc rtr_take { name y x1 x2 origin site_width } {
    upvar $name taken
    for { set site [expr { ($x1 - $origin) / $site_width }] } { $site * $site_width + $origin < $x2 } { incr site } {
      set taken($y,$site) 1
    }
  }
  foreach inst [$block getInsts] {
    if { [$inst isFixed] && ![[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      rtr_take taken [$box yMin] [$box xMin] [$box xMax] $origin $site_width
    }
  }

  # targets: each SRAM input pin, in the rows outside its edge, and each gate input on a net that an SRAM output
  # drives, in the gate's row and the rows beside it
  set targets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set above {}
    set below {}
    foreach y $row_ys {
      if { $y >= [$box yMax] } {
        lappend above $y
      } elseif { $y + $row_height <= [$box yMin] } {
        set below [linsert $below 0 $y]
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      if { [$iterm isInputSignal] } {
        if { [$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin] } {
          set candidates [lrange $above 0 2]
        } else {
          set candidates [lrange $below 0 2]
        }
        lappend targets [list $net [expr { ([$pin xMin] + [$pin xMax]) / 2 }] $candidates \
          "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if { [$load isInputSignal] && ![[$gate getMaster] isBlock] && [$gate getMaster] ne $master } {
            set gate_box [$gate getBBox]
            set y [$gate_box yMin]
            rtr_take taken $y [$gate_box xMin] [$gate_box xMax] $origin $site_width
            set gate_pin [$load getBBox]
            lappend targets [list $net [expr { ([$gate_pin xMin] + [$gate_pin xMax]) / 2 }] \
              [list $y [expr { $y + $row_height }] [expr { $y - $row_height }]] "[$gate getName]/[[$load getMTerm] getName]"]
          }
        }
      }
    }
  }

  # Each diode takes the sites nearest its pin that no fixed cell, gate or other diode holds, within 20 um, and is
  # placed FIRM, so that the legalizer moves movable cells out of its way. Left to the legalizer, a diode goes to
  # the nearest free sites, which in the crowded pin channels after the tree can lie over 100 um from the pin.
  set reach [expr { round(20.0 * $dbu / $site_width) }]
  set added 0
  set unslotted 0
  set index 0
  foreach target $targets {
    lassign $target net x candidates pin
    if { [dict exists $served $pin] } {
      continue
    }
    set centre [expr { round(double($x - $origin) / $site_width - $width / 2.0) }]
    set best {}
    set best_cost 0
    foreach y $candidates {
      if { ![dict exists $rows $y] } {
        continue
      }
      for { set step 0 } { $step <= $reach } { incr step } {
        set found {}
        foreach site [list [expr { $centre + $step }] [expr { $centre - $step }]] {
          set inside 0
          foreach segment [dict get $rows $y] {
            if { $site >= [lindex $segment 0] && $site + $width <= [lindex $segment 1] } {
              set inside 1
            }
          }
          set free $inside
          for { set offset 0 } { $free && $offset < $width } { incr offset } {
            if { [info exists taken($y,[expr { $site + $offset }])] } {
              set free 0
            }
          }
          if { $free } {
            set found $site
            break
          }
        }
        if { $found ne {} } {
          set cost [expr { $step * $site_width + abs($y - [lindex $candidates 0]) }]
          if { $best eq {} || $cost < $best_cost } {
            set best [list $found $y]
            set best_cost $cost
          }
          break
        }
      }
    }
    while { [$block findInst macro_diode_$index] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    if { $best eq {} } {
      # no free sites near: the legalizer places it
      $diode setLocation [expr { $x - [$master getWidth] / 2 }] [lindex $candidates 0]
      $diode setPlacementStatus PLACED
      incr unslotted
    } else {
      lassign $best site y
      set diode_x [expr { $origin + $site * $site_width }]
      # a FIRM cell keeps its orientation through legalization, so it takes its row's to meet the rails
      $diode setOrient [dict get $orients $y]
      $diode setLocation $diode_x $y
      $diode setPlacementStatus FIRM
      rtr_take taken $y $diode_x [expr { $diode_x + [$master getWidth] }] $origin $site_width
    }
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode rtr_diode_pin $pin
    # inside a fence the legalizer keeps only the fence's members; a FIRM diode is no member (flow/lift_off_macros.tcl)
    set box [$diode getBBox]
    set regions {}
    if { ![$diode isFixed] } {
      set regions [$block getRegions]
    }
    foreach region $regions {
      foreach boundary [$region getBoundaries] {
        if { [$box xMin] >= [$boundary xMin] && [$box xMin] < [$boundary xMax] && [$box yMin] >= [$boundary yMin] \
          && [$box yMin] < [$boundary yMax] } {
          foreach group [lrange [$region getGroups] 0 0] {
            $group addInst $diode
          }
        }
      }
    }
    dict set served $pin 1
    incr added
  }
  utl::info FLW 777 "[llength $targets] SRAM input pins and gates on SRAM outputs, $added antenna diodes added,\
 $unslotted of them left to the legalizer"
  return $added
}

# distance from each diode to the pin it serves, after legalization; the legalizer stacks an SRAM edge's diodes
# in the rows in front of its pins, so 20 um (five rows) still counts as beside
proc rtr_macro_diode_report { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr { 20.0 * $dbu }]
  set count 0
  set far 0
  set lost 0
  set worst [dict create sram 0 gate 0]
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst rtr_diode_pin]
    if { $property eq "NULL" } {
      continue
    }
    incr count
    set pin [$property getValue]
    set split [string last / $pin]
    set owner [$block findInst [string range $pin 0 [expr { $split - 1 }]]]
    set iterm "NULL"
    if { $owner ne "NULL" } {
      set iterm [$owner findITerm [string range $pin [expr { $split + 1 }] end]]
    }
    # a gate that a later repair removed or moved to another net
    if { $iterm eq "NULL" || [$iterm getNet] ne [[$inst findITerm A] getNet] } {
      incr lost
      continue
    }
    set box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set dx [expr { max(0, [$pin_box xMin] - [$box xMax], [$box xMin] - [$pin_box xMax]) }]
    set dy [expr { max(0, [$pin_box yMin] - [$box yMax], [$box yMin] - [$pin_box yMax]) }]
    set kind [expr { [[$owner getMaster] isBlock] ? "sram" : "gate" }]
    dict set worst $kind [expr { max([dict get $worst $kind], $dx + $dy) }]
    if { $dx + $dy > $limit } {
      incr far
    }
  }
  utl::info FLW 778 [format "%d macro diodes, worst %.2f um from an SRAM pin and %.2f um from a gate pin, %d whose pin is gone" \
    $count [expr { [dict get $worst sram] / double($dbu) }] [expr { [dict get $worst gate] / double($dbu) }] $lost]
  if { $far > 0 } {
    utl::warn FLW 779 "$far macro diodes were legalized beyond [expr { $limit / double($dbu) }] um from their pins"
  }
}
