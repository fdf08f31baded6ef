set mode $::env(RTR_MODE)
set sdc [file normalize [expr {[info exists ::env(RTR_SDC)] ? $::env(RTR_SDC) : "constraints/$mode.sdc"}]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$sram_master
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow ${sram_libs}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast ${sram_libs}_fast_1p32V_m55C.lib
read_db $::env(RTR_ODB)
source $platform/setRC.tcl

# names that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command {}
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sta::COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
if {[catch {read_sdc $sdc} message]} {
  fail "$mode: $sdc does not read: $message"
}
foreach query $unmatched {
  fail "$mode: $query matches nothing"
}

# unconstrained endpoints, unclocked registers, ports without delays, loops
# An output port that is itself a clock source (a forwarded clock) takes no output delay, so it is left out.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects {}
  foreach object [lrange $error 1 end] {
    if {$object ni $clock_sources} {
      lappend objects $object
    }
  }
  if {[llength $objects]} {
    fail "$mode: [lindex $error 0] [lrange $objects 0 9]"
  } else {
    puts "note: $mode: [lindex $error 0] (forwarded clock outputs only)"
  }
}

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 1
set row_height 1
if {[llength [$block getRows]]} {
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
} else {
  fail "the database has no placement rows"
}
set grid [[ord::get_db] getTech]
set manufacturing [expr {[$grid hasManufacturingGrid] ? [$grid getManufacturingGrid] : 1}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
    fail "macro $name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name is off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 8} {
  fail "[llength $macros] macros, 8 expected"
}

# supply pins on supply nets
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  fail "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

# every sram supply pin reached by a grid via from Metal4
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  set landings {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend landings [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst $macros {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} continue
      set reached 0
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        foreach landing $landings {
          lassign $landing x1 y1 x2 y2
          if {$x1 < [$rect xMax] && [$rect xMin] < $x2 && $y1 < [$rect yMax] && [$rect yMin] < $y2} {
            incr reached
          }
        }
      }
      if {!$reached} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
      } else {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName]: $reached vias"
      }
    }
  }
  if {[catch {check_power_grid -floorplanning -net $net_name} message]} {
    fail "check_power_grid -net $net_name: $message"
  }
}

# timing at global placement, for the run record
estimate_parasitics -placement
set report [open $::env(RTR_REPORT) w]
puts $report "mode $mode, global placement, estimated parasitics, ideal clocks"
close $report
report_worst_slack -max -digits 3 >> $::env(RTR_REPORT)
report_tns -digits 3 >> $::env(RTR_REPORT)
report_worst_slack -min -digits 3 >> $::env(RTR_REPORT)
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(RTR_REPORT)
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 3 >> $::env(RTR_REPORT)

if {[llength $failures]} {
  puts "check_place $mode: [llength $failures] failures"
  exit 1
}
puts "check_place $mode: pass"
