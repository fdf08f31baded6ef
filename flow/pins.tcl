set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# pins on Metal2 (north and south) and Metal3 (east and west), five tracks apart
set vertical_pitch 2.40
set horizontal_pitch 2.10

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# place names in order, centred on center (um), along one edge
proc place_row {names edge center pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set first [expr {$center - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    switch $edge {
      north {
        set x [expr {round($first / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {[$die yMax] / double($dbu)}]] -pin_size {0.20 1.00} -force_to_die_boundary
      }
      south {
        set x [expr {round($first / 0.48) * 0.48}]
        place_pin -pin_name $name -layer Metal2 -location [list $x [expr {[$die yMin] / double($dbu)}]] -pin_size {0.20 1.00} -force_to_die_boundary
      }
      east {
        set y [expr {round($first / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $y] -pin_size {1.00 0.20} -force_to_die_boundary
      }
      west {
        set y [expr {round($first / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMin] / double($dbu)}] $y] -pin_size {1.00 0.20} -force_to_die_boundary
      }
    }
    set first [expr {$first + $pitch}]
  }
}

# one fabric port: receive pins around its clock, then transmit pins around the forwarded clock
proc fabric_group {port} {
  set receive [ports_like [list fab${port}_rx_*]]
  set transmit [ports_like [list fab${port}_tx_*]]
  set half [expr {[llength $receive] / 2}]
  set receive [linsert $receive $half fab${port}_clk_in]
  set half [expr {[llength $transmit] / 2}]
  set transmit [linsert $transmit $half fab${port}_clk_out]
  return [concat $receive $transmit]
}

set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# ports 0 to 2 on the north edge, west to east
foreach port {0 1 2} {
  place_row [fabric_group $port] north [expr {$die_width * (2 * $port + 1) / 6.0}] $vertical_pitch
}

# ports 3 to 5 on the west edge, north to south; place_row runs south to north
foreach port {3 4 5} {
  set center [expr {$die_height * (2 * (5 - $port) + 1) / 6.0}]
  place_row [lreverse [fabric_group $port]] west $center $horizontal_pitch
}

# sram column extent
set column_top 0
set column_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RTR_SRAM_MASTER)} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
    set column_west [expr {min($column_west, [[$inst getBBox] xMin])}]
  }
}

# local port, apb and interrupt on the east edge above the column
# the pitch narrows to fit the corner above the column, down to two tracks
set east [concat [ports_like {loc_in_* loc_out_*}] [ports_like {pclk presetn}] [ports_like {apb_*}] irq]
set room [expr {([$core yMax] - $column_top) / double($dbu) - 20.0}]
set east_pitch [expr {max(0.84, min($horizontal_pitch, floor($room / [llength $east] / 0.42) * 0.42))}]
place_row $east east [expr {($column_top + [$core yMax]) / 2.0 / $dbu}] $east_pitch

# clock, reset and test on the south edge west of the column, core_clk in the middle
set south [concat [ports_like {scan_in*}] rst_n core_clk test_mode scan_en [ports_like {scan_out*}]]
place_row $south south [expr {([$core xMin] + $column_west) / 2.0 / $dbu}] $vertical_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "pins without a place: $unplaced"
}
