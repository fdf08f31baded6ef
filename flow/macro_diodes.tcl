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
  set diode_height [$master getHeight]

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

  # targets: each SRAM input pin, and each gate input on a net that an SRAM output drives
  set targets {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
      if { [$iterm isInputSignal] } {
        # pins lie on one long edge: the diode goes in the row outside it
        if { [$pin yMax] - [$box yMin] > [$box yMax] - [$pin yMin] } {
          set y [$box yMax]
        } else {
          set y [expr { [$box yMin] - $diode_height }]
        }
        lappend targets [list $net $x $y "[$inst getName]/[[$iterm getMTerm] getName]"]
      } elseif { [$iterm isOutputSignal] } {
        foreach load [$net getITerms] {
          set gate [$load getInst]
          if { [$load isInputSignal] && ![[$gate getMaster] isBlock] && [$gate getMaster] ne $master } {
            set gate_pin [$load getBBox]
            lappend targets [list $net [expr { ([$gate_pin xMin] + [$gate_pin xMax]) / 2 }] [[$gate getBBox] yMin] \
              "[$gate getName]/[[$load getMTerm] getName]"]
          }
        }
      }
    }
  }

  set added 0
  set index 0
  foreach target $targets {
    lassign $target net x y pin
    if { [dict exists $served $pin] } {
      continue
    }
    while { [$block findInst macro_diode_$index] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation [expr { $x - [$master getWidth] / 2 }] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    odb::dbStringProperty_create $diode rtr_diode_pin $pin
    # inside a fence the legalizer keeps only the fence's members
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          foreach group [lrange [$region getGroups] 0 0] {
            $group addInst $diode
          }
        }
      }
    }
    dict set served $pin 1
    incr added
  }
  utl::info FLW 777 "[llength $targets] SRAM input pins and gates on SRAM outputs, $added antenna diodes added"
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
