# openroad -exit -no_init scripts/check_clock_tree.tcl
# skew comes from the registers' own clock arrivals, because
# report_clock_skew read 1.1 ns on IHP where the arrivals spread by 0.35 ns.

proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc fail { message } {
  puts "FAIL clock tree: $message"
  exit 1
}

set results [setting CHECK_RESULTS build/flow/results/ihp-sg13g2/rtr/base]
set odb [setting CHECK_ODB $results/6_final.odb]
set spef [setting CHECK_SPEF $results/6_final.spef]
set sdc [setting CHECK_SDC constraints/func.sdc]
set skew_limit 0.6
set specified {
  core_clk 2.7 tx_clk 2.7 pclk {}
  rx_clk0 1.5 rx_clk1 1.5 rx_clk2 1.5 rx_clk3 1.5 rx_clk4 1.5 rx_clk5 1.5
}

# CHECK_CLOCK_LIMITS can name fewer domains (a test design) and only
# tighten their limits
set insertion_limits {}
dict for {clock limit} [setting CHECK_CLOCK_LIMITS $specified] {
  if { ![dict exists $specified $clock] } {
    fail "$clock is not a domain of the specification"
  }
  set own [dict get $specified $clock]
  if { $own ne "" && ($limit eq "" || $limit > $own) } {
    set limit $own
  }
  dict set insertion_limits $clock $limit
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set stdcell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
# CHECK_SPEF=placement judges a tree right after the tree step, on the flow's estimate
set files [list $odb $sdc $stdcell_lib]
if { $spef ne "placement" } {
  lappend files $spef
}
foreach file $files {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

read_db $odb
read_liberty $stdcell_lib
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach macro [dict keys $macros] {
  set view [lindex [glob -nocomplain $sram_libs/${macro}_slow_*.lib $platform/lib/${macro}_slow_*.lib] 0]
  if { $view eq "" } {
    fail "no slow Liberty for $macro"
  }
  read_liberty $view
}
if { $spef eq "placement" } {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) slow
read_sdc $sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# late arrival of the rising edge at a clock pin, per clock, from the
# clock's source edge (a generated clock carries its source latency)
proc clock_arrivals { pin } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock] } {
      continue
    }
    set time [expr { [$path arrival] - [[sta::find_clock $clock] time rise] }]
    if { ![dict exists $found $clock] || $time > [dict get $found $clock] } {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# a register that generates a clock (the tx_clk divider) is clocked ahead
# of the tree on purpose, so it is traced back from the generated clock's
# source through a few gates and left out of its domain
set generators {}
foreach clock [all_clocks] {
  if { ![$clock is_generated] } {
    continue
  }
  set pending {}
  foreach source [$clock sources] {
    if { [get_ports -quiet [sta::get_full_name $source]] eq "" } {
      lappend pending $source
    }
  }
  for {set level 0} {$level < 4 && [llength $pending] > 0} {incr level} {
    set drivers {}
    foreach pin $pending {
      set cell [get_cells [sta::get_full_name [$pin instance]]]
      foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        foreach net [get_nets -quiet -of_objects $input] {
          lappend drivers {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
      }
    }
    set pending {}
    foreach driver $drivers {
      if { [regexp {^sg13g2_s?df} [[[$driver instance] cell] name]] } {
        dict set generators [sta::get_full_name [$driver instance]] [sta::get_name $clock]
      } else {
        lappend pending $driver
      }
    }
  }
}
dict for {register clock} $generators {
  puts "note: $register generates $clock and is left out of its domain"
}

# flops form the domains; macros count for insertion only; latches (scan
# lockups) and clock gates are left out
set arrivals {}
set macro_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set cell [[[$pin instance] cell] name]
  if { [dict exists $generators [sta::get_full_name [$pin instance]]] } {
    continue
  }
  if { [regexp {^sg13g2_s?df} $cell] } {
    set kind flop
  } elseif { [dict exists $macros $cell] } {
    set kind macro
  } else {
    continue
  }
  dict for {clock time} [clock_arrivals $pin] {
    set time [sta::time_sta_ui $time]
    if { $kind eq "flop" } {
      dict lappend arrivals $clock $time
    } else {
      dict lappend macro_arrivals $clock $time
    }
  }
}

set violations {}
puts [format "%-10s %6s %8s %8s %8s %8s %8s %8s" domain sinks min mean max skew "max lim" "skew lim"]
dict for {clock limit} $insertion_limits {
  if { ![dict exists $arrivals $clock] } {
    lappend violations "$clock reaches no register"
    puts [format "%-10s %6s" $clock 0]
    continue
  }
  set times [dict get $arrivals $clock]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set skew [expr { $high - $low }]
  puts [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %8s %8s" $clock [llength $times] $low $mean $high $skew \
    [expr { $limit eq "" ? "-" : $limit }] $skew_limit]
  if { $limit ne "" && $high > $limit } {
    lappend violations [format "%s insertion %.3f ns over %s ns" $clock $high $limit]
  }
  if { $skew > $skew_limit } {
    lappend violations [format "%s skew %.3f ns over %s ns" $clock $skew $skew_limit]
  }
}
dict for {clock times} $macro_arrivals {
  set high [tcl::mathfunc::max {*}$times]
  set low [tcl::mathfunc::min {*}$times]
  puts [format "%-10s %6d %8.3f %8s %8.3f %8s  (macro clock pins)" $clock [llength $times] $low "" $high ""]
  if { [dict exists $insertion_limits $clock] } {
    set limit [dict get $insertion_limits $clock]
    if { $limit ne "" && $high > $limit } {
      lappend violations [format "%s macro insertion %.3f ns over %s ns" $clock $high $limit]
    }
  }
}
dict for {clock times} $arrivals {
  if { ![dict exists $insertion_limits $clock] } {
    puts "note: clock $clock reaches [llength $times] registers and has no limit here"
  }
}

if { [llength $violations] > 0 } {
  fail [join $violations "; "]
}
puts "PASS clock tree: every domain within its limits"
