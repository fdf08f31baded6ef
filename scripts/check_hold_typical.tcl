# openroad -exit -no_init scripts/check_hold_typical.tcl
# CHECK_RESULTS, CHECK_ODB and CHECK_SPEF move the inputs, and CHECK_MODES
# pairs each mode with its SDC files.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL hold typical: $message"
  exit 1
}

set results [setting CHECK_RESULTS build/flow/results/ihp-sg13g2/rtr/base]
set odb [setting CHECK_ODB $results/6_final.odb]
set spef [setting CHECK_SPEF $results/6_final.spef]
set modes [setting CHECK_MODES {func constraints/func.sdc shift constraints/shift.sdc}]

# a second SDC can't replace the first in one session, so each mode gets
# a session of its own
if { ![info exists ::env(CHECK_MODE)] } {
  set failed {}
  foreach {mode sdc} $modes {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_SDC) $sdc
    set status [catch { exec timeout 3600 openroad -exit -no_init -threads 4 [info script] 2>@1 } output]
    puts $output
    set lines [split [string trim $output] \n]
    set warnings [lsearch -all -inline -regexp $lines {^\[(WARNING|ERROR) (STA|ORD|ODB|EST|RCX)-|^(Warning|Error): }]
    if { [llength $warnings] > 0 } {
      puts "$mode: reading gave [llength $warnings] warnings or errors"
      lappend failed $mode
    } elseif { $status != 0 || ![string match "PASS hold typical*" [lindex $lines end]] } {
      lappend failed $mode
    }
  }
  if { [llength $failed] > 0 } {
    fail "modes failed: $failed"
  }
  puts "PASS hold typical: every mode met"
  exit 0
}

set mode $::env(CHECK_MODE)
set sdc $::env(CHECK_SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_lib $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib

foreach file [list $odb $spef {*}$sdc $stdcell_lib] {
  if { ![file readable $file] } {
    fail "$mode: $file is missing"
  }
}

read_db $odb
read_liberty $stdcell_lib

# typical view of each macro
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  set view [lindex [glob -nocomplain $sram_libs/${macro}_typ_*.lib $platform/lib/${macro}_typ_*.lib] 0]
  if { $view eq "" } {
    fail "$mode: no typical Liberty for $macro"
  }
  read_liberty $view
}

# every instance with signal pins needs a timing model
set unmodelled {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match CORE_SPACER* [$master getType]] || [regexp {^sg13g2_(fill|decap)} [$master getName]] } {
    continue
  }
  if { [get_lib_cells -quiet */[$master getName]] eq "" } {
    dict set unmodelled [$master getName] 1
  }
}
if { [dict size $unmodelled] > 0 } {
  fail "$mode: no Liberty for [dict keys $unmodelled]"
}

read_spef $spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) typ
foreach file $sdc {
  read_sdc $file
}
if { [llength [all_clocks]] == 0 } {
  fail "$mode: $sdc defines no clock"
}
set_propagated_clock [all_clocks]

# drivers that load nothing (clock tree dummies, open macro outputs) carry
# no parasitics and are let through
set annotation [with_output_to_variable report { report_parasitic_annotation -report_unannotated }]
if { ![regexp {Found (\d+) unannotated drivers} $report -> unannotated] } {
  fail "$mode: parasitic annotation report not understood"
}
set missing {}
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if { $name eq "" || [string match "Found *" $name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [get_nets -quiet -of_objects $pin]
    set loaded [expr { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 }]
  } else {
    set port [$block findBTerm $name]
    if { $port == "NULL" } {
      fail "$mode: unannotated driver $name not found"
    }
    set loaded [expr { [$port getNet] != "NULL" && [[$port getNet] getITermCount] > 0 }]
  }
  if { $loaded } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  fail "$mode: [llength $missing] loaded drivers without parasitics: [lrange $missing 0 9]"
}
puts "parasitics: $unannotated drivers unannotated, none of them loaded"

report_checks -path_delay min -group_path_count 3 -digits 3
set worst [sta::worst_slack_cmd min]
set violations [sta::endpoint_violation_count min]
if { $worst > 1e10 } {
  fail "$mode: no hold check was timed"
}
set worst_ns [format %.3f [sta::time_sta_ui $worst]]
puts "hold typical $mode: worst slack $worst_ns ns, $violations endpoints below zero"
if { $worst < 0 } {
  fail "$mode: worst slack $worst_ns ns"
}
puts "PASS hold typical $mode: worst slack $worst_ns ns"
