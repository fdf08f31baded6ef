# openroad -exit -no_init scripts/check_scan_links.tcl
# CHECK_ODB, CHECK_SDC (the shift mode's files, read in order), CHECK_CORNER (slow, typ or fast), CHECK_PARASITICS
# (placement, global_routing or a SPEF file), CHECK_CHAINS (the stitch's scan_chains.txt, compared when given) and
# CHECK_REPORT (one line a link).
#
# A link fails when its hold check at SCD, or at the D input of its lockup latch, has negative slack. Links whose
# capture clock arrives later than their launch clock by more than the data's least delay are counted apart: without
# a lockup latch they hold only by the capture flop's hold time. Through a latch the least delay counts the latch's
# gate to Q in place of D to Q, and the latch, open while the test clock is low, adds half a shift period.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL scan links: $message"
  exit 1
}

set results [setting CHECK_RESULTS build/flow/results/ihp-sg13g2/rtr/base]
set odb [setting CHECK_ODB $results/4_cts.odb]
set sdc [setting CHECK_SDC constraints/shift.sdc]
set corner [setting CHECK_CORNER slow]
set parasitics [setting CHECK_PARASITICS placement]
set chain_file [setting CHECK_CHAINS ""]
set report_file [setting CHECK_REPORT ""]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_libs {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
if { ![dict exists $stdcell_libs $corner] } {
  fail "corner $corner is none of [dict keys $stdcell_libs]"
}
set stdcell_lib $platform/lib/[dict get $stdcell_libs $corner].lib
foreach file [list $odb {*}$sdc $stdcell_lib] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

read_liberty $stdcell_lib
read_db $odb
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  set view [lindex [glob -nocomplain $sram_libs/${macro}_${corner}_*.lib] 0]
  if { $view eq "" } {
    fail "no $corner Liberty for $macro"
  }
  read_liberty $view
}

# parasitics
source $platform/setRC.tcl
if { $parasitics eq "placement" } {
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  if { [catch { estimate_parasitics -global_routing } message] } {
    fail "no global routing parasitics: $message"
  }
} elseif { [file readable $parasitics] } {
  read_spef $parasitics
} else {
  fail "parasitics $parasitics: neither placement, global_routing nor a readable SPEF"
}

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(SIGNOFF_CORNER) $corner
foreach file $sdc {
  read_sdc $file
}
if { [llength [all_clocks]] == 0 } {
  fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]

# chains, traced back from each scan input through buffers and delay cells
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc source_of { net } {
  set buffers 0
  while { $net != "NULL" } {
    if { [$net getBTermCount] > 0 } {
      return [list port [[lindex [$net getBTerms] 0] getName] $buffers]
    }
    set driver [driver_of $net]
    if { $driver == "NULL" } {
      return [list none [$net getName] $buffers]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(buf|dlygate)} $master] } {
      set net [[$inst findITerm A] getNet]
      incr buffers
      continue
    }
    if { [regexp {^sg13g2_s?df} $master] } {
      return [list flop $inst $buffers]
    }
    if { [string match scan_lockup_* [$inst getName]] && [regexp {^sg13g2_dl} $master] } {
      return [list latch $inst $buffers]
    }
    return [list other "[$inst getName] ($master)" $buffers]
  }
  return [list none "" $buffers]
}

set flops {}
set launch_of [dict create]
set starts {}
foreach inst [$block getInsts] {
  if { ![regexp {^sg13g2_sdf} [[$inst getMaster] getName]] } {
    continue
  }
  lappend flops $inst
  set net [[$inst findITerm SCD] getNet]
  if { $net == "NULL" } {
    fail "[$inst getName]/SCD is open"
  }
  lassign [source_of $net] kind source buffers
  set latch ""
  if { $kind eq "latch" } {
    set latch $source
    set net [[$latch findITerm D] getNet]
    if { $net == "NULL" } {
      fail "[$latch getName]/D is open"
    }
    lassign [source_of $net] kind source more
    incr buffers $more
  }
  switch $kind {
    flop {
      if { [dict exists $launch_of $source] } {
        fail "[$source getName] launches two links"
      }
      dict set launch_of $source [list $inst $latch $buffers]
    }
    port {
      if { ![string match scan_in* $source] } {
        fail "[$inst getName]/SCD comes from port $source"
      }
      lappend starts [list $source $inst $latch $buffers]
    }
    default {
      fail "[$inst getName]/SCD comes from $kind $source"
    }
  }
}
if { [llength $flops] == 0 } {
  fail "no scan flip-flops in $odb"
}

# walk each chain from its input
set links {}
set chains {}
set visited 0
foreach start [lsort -dictionary -index 0 $starts] {
  lassign $start port inst latch buffers
  set order {}
  set previous ""
  while { 1 } {
    lappend order $inst
    if { $previous ne "" } {
      lappend links [list $port $previous $inst $latch $buffers]
    }
    incr visited
    if { $visited > [llength $flops] } {
      fail "chain from $port loops"
    }
    if { ![dict exists $launch_of $inst] } {
      break
    }
    set previous $inst
    lassign [dict get $launch_of $inst] inst latch buffers
  }
  dict set chains $port $order
}
if { $visited != [llength $flops] } {
  fail "[expr { [llength $flops] - $visited }] of [llength $flops] scan flip-flops are on no chain from a scan input"
}
puts "chains: [dict size $chains], [llength $flops] scan flip-flops, [llength $links] links"

# against the stitch's own record
if { $chain_file ne "" } {
  if { ![file readable $chain_file] } {
    fail "$chain_file is missing"
  }
  set recorded [dict create]
  set stream [open $chain_file]
  foreach line [split [read $stream] \n] {
    if { [string trim $line] eq "" } {
      continue
    }
    if { ![regexp {^(\d+) (\S+)$} $line -> chain name] } {
      close $stream
      fail "$chain_file: line not understood: $line"
    }
    dict lappend recorded "scan_in\[$chain\]" $name
  }
  close $stream
  if { [lsort [dict keys $recorded]] ne [lsort [dict keys $chains]] } {
    fail "$chain_file names chains [dict keys $recorded], the database [dict keys $chains]"
  }
  dict for {port order} $chains {
    set names [lmap inst $order { string map {\\ {}} [$inst getName] }]
    if { $names ne [dict get $recorded $port] } {
      fail "$port differs from $chain_file"
    }
  }
  puts "chains agree with $chain_file"
}

# clock arrivals and least data delays. The capture arrival is the hold check's own (required time less the
# library hold time), so it carries the uncertainty and the common path's pessimism removal.
proc pin_of { inst name } {
  set pin [get_pins -quiet "[$inst getName]/$name"]
  if { $pin eq "" } {
    fail "pin [$inst getName]/$name not found in the timer"
  }
  return $pin
}

proc property_ns { pin property } {
  set value [get_property $pin $property]
  if { ![string is double -strict $value] } {
    fail "[get_full_name $pin] has no $property ($value)"
  }
  return $value
}

set endpoints {}
foreach link $links {
  lassign $link port launch capture latch buffers
  lappend endpoints [pin_of $capture SCD]
  if { $latch ne "" } {
    lappend endpoints [pin_of $latch D]
  }
}
set checks [dict create]
foreach path_end [find_timing_paths -path_delay min -to $endpoints -group_path_count [expr { 2 * [llength $endpoints] }] -endpoint_path_count 1] {
  set values [lmap method {slack data_arrival_time data_required_time margin} { sta::time_sta_ui [$path_end $method] }]
  dict set checks [get_full_name [$path_end pin]] $values
}

proc check_of { pin } {
  set name [get_full_name $pin]
  if { ![dict exists $::checks $name] } {
    fail "no hold check at $name"
  }
  return [dict get $::checks $name]
}

set needed 0
set missing 0
set latch_misses 0
set hold_misses 0
set worst_hold inf
set rows {}
foreach link $links {
  lassign $link port launch capture latch buffers
  set launch_clock [property_ns [pin_of $launch CLK] arrival_min_rise]
  lassign [check_of [pin_of $capture SCD]] slack arrival required margin
  set capture_clock [expr { $required - $margin }]
  if { $latch eq "" } {
    set delay [expr { $arrival - $launch_clock }]
  } else {
    lassign [check_of [pin_of $latch D]] latch_slack latch_arrival
    set latch_open [property_ns [pin_of $latch GATE_N] arrival_min_fall]
    set delay [expr { $latch_arrival - $launch_clock + $arrival - $latch_open }]
    if { $latch_slack < 0 } {
      incr latch_misses
    }
    set slack [expr { min($slack, $latch_slack) }]
  }
  set skew [expr { $capture_clock - $launch_clock }]
  set needs [expr { $skew > $delay }]
  incr needed $needs
  if { $needs && $latch eq "" } {
    incr missing
  }
  if { $slack < 0 } {
    incr hold_misses
  }
  set worst_hold [expr { min($worst_hold, $slack) }]
  lappend rows [list $slack $port [string map {\\ {}} [$launch getName]] [string map {\\ {}} [$capture getName]] \
    [expr { $latch eq "" ? "-" : [$latch getName] }] $buffers $launch_clock $capture_clock $skew $delay $needs]
}

proc row_text { row } {
  return [join [lmap value $row { expr { [string is double -strict $value] && ![string is integer $value] ? [format %.3f $value] : $value } }] " "]
}

set rows [lsort -real -index 0 $rows]
set header "slack_ns chain launch capture latch buffers launch_clock_ns capture_clock_ns skew_ns least_delay_ns needs_latch"
if { $report_file ne "" } {
  set stream [open $report_file w]
  puts $stream $header
  foreach row $rows {
    puts $stream [row_text $row]
  }
  close $stream
}

# least hold slack, then latest capture against launch
puts $header
foreach row [lrange $rows 0 9] {
  puts [row_text $row]
}
foreach row [lrange [lsort -real -decreasing -index 8 $rows] 0 9] {
  puts [row_text $row]
}

set latches [llength [lsearch -all -index 4 -not -exact $rows -]]
puts [format "scan links %s %s: %d links, %d lockup latches; capture later than launch by more than the least delay on %d links, %d of them without a latch; %d latch inputs and %d links below zero hold, worst %.3f ns" \
  $corner [file tail $odb] [llength $links] $latches $needed $missing $latch_misses $hold_misses $worst_hold]
if { $latch_misses > 0 } {
  fail "$latch_misses lockup latches miss hold at their input"
}
if { $hold_misses > 0 } {
  fail [format "%d links miss hold, worst %.3f ns" $hold_misses $worst_hold]
}
puts [format "PASS scan links: every link meets hold, worst %.3f ns" $worst_hold]
