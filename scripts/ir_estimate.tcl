# openroad -exit -no_init scripts/ir_estimate.tcl
# Static drop of VDD and VSS on a placed database, fed where the chip's TopMetal2 straps cross the block's TopMetal1
# straps, at the typical corner and a uniform activity (IR_ACTIVITY toggles per core clock cycle on inputs and register
# outputs, default 0.1). IR_ODB and IR_SDC name the database, IR_OUT the folder. IR_GRID rebuilds the grid of the
# database from the named script (and IR_GRID_POST after pdngen) before the analysis. IR_FEED_STEP takes every Nth
# TopMetal2 strap of each net only, and 0 feeds the whole TopMetal1 pins, as sign-off does without power sources.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(IR_OUT)
file mkdir $out

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

set grid [setting IR_GRID ""]
if { $grid ne "" } {
  pdngen -ripup
  pdngen -reset
  source $grid
  pdngen
  set post [setting IR_GRID_POST ""]
  if { $post ne "" } {
    source $post
  }
}

source $platform/setRC.tcl
estimate_parasitics -placement

# The flow's set_layer_rc also overwrote the sheet and via resistances in the database. The kit's LEF values are
# restored for the grid, as sign-off uses them.
set tech [ord::get_db_tech]
foreach {layer resistance} {
  Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103 TopMetal1 0.021 TopMetal2 0.0145
  Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2
} {
  [$tech findLayer $layer] setResistance $resistance
}

# Tie cells count as activity sources in OpenSTA, which then sends their input activity through the SRAMs' tied
# pins (4.5e12 toggles per second on A_REN), so they are held at zero. -global crashes this build in findActivity.
set density [expr { [setting IR_ACTIVITY 0.1] / 7.5 }]
set_power_activity -input -density $density
set_power_activity -pins [get_pins -of [all_registers] -filter "direction == output"] -density $density
set ties [get_cells -hier -filter "ref_name =~ sg13g2_tie*"]
set_power_activity -pins [get_pins -of $ties -filter "direction == output"] -density 0 -duty 0
report_power

# feed points
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bottom_um [expr { [[$block getCoreArea] yMin] / double($dbu) }]
set pitch 75.6
set every [setting IR_FEED_STEP 1]
set step [expr { $pitch * max($every, 1) }]
set first(VDD) 13.6
set first(VSS) [expr { 13.6 + $pitch / 2 }]
set supply(VDD) 1.2
set supply(VSS) 0.0
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage $supply($net)
  set file [open $out/$net.vsrc w]
  set points 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" } {
        continue
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      for {set y [expr { $bottom_um + $first($net) }]} {$y * $dbu <= [$box yMax]} {set y [expr { $y + $step }]} {
        if { $y * $dbu >= [$box yMin] } {
          puts $file [format "%.3f, %.3f, 2.2, %.2f" $x $y $supply($net)]
          incr points
        }
      }
    }
  }
  close $file
  if { $points == 0 } {
    utl::error FLW 780 "no TopMetal1 strap of $net found"
  }
  if { $every == 0 } {
    analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
  } else {
    utl::info FLW 781 "$net fed at $points points"
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
  }
}

# worst instances
foreach net {VDD VSS} {
  set drops {}
  set csv [open $out/$net.voltage.csv]
  gets $csv
  while { [gets $csv line] >= 0 } {
    lassign [split $line ,] instance - - x y voltage
    lappend drops [list [expr { abs($voltage - $supply($net)) * 1000 }] $instance $x $y]
  }
  close $csv
  foreach row [lrange [lsort -real -decreasing -index 0 $drops] 0 9] {
    puts [format "worst %s %.2f mV %s (%s, %s)" $net {*}$row]
  }
}
