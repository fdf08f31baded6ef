# sta -no_init -exit scripts/check_model.tcl
# MODEL_SESSION is flat (netlist, SPEF and the mode's SDC) or model (the
# timing model in a wrapper, with the budgets as port delays). Both print
# one line for each port of MODEL_PORTS, which lists pattern, clock,
# direction, minimum and maximum of each budget.

proc fail { message } {
  puts "FAIL model: $message"
  exit 1
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
  return $::env($name)
}

set session [setting MODEL_SESSION]
set libraries [setting MODEL_LIBERTY]
set netlist [setting MODEL_NETLIST]
set top [setting MODEL_TOP]
set ports [setting MODEL_PORTS]
foreach file [list {*}$libraries $netlist] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top

if { $session eq "flat" } {
  set spef [setting MODEL_SPEF]
  set sdc [setting MODEL_SDC]
  foreach file [list $spef $sdc] {
    if { ![file readable $file] } {
      fail "$file is missing"
    }
  }
  read_spef $spef

  # Port delays count from the clock at the pin, as the model's arcs do,
  # so ::clock_tree_built stays unset and the SDC helper gives plain -clock.
  unset -nocomplain ::env(RTR_SCAN_EN_FREE)
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # the model is written without derates
  unset_timing_derate
} else {
  # clocks of the functional mode at their pins
  foreach {name pin period setup_uncertainty hold_uncertainty} [setting MODEL_CLOCKS] {
    create_clock -name $name -period $period [get_ports $pin]
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks $name]
    set_clock_uncertainty -hold $hold_uncertainty [get_clocks $name]
  }
  set_propagated_clock [all_clocks]

  # test controls held as in operation
  set_case_analysis 0 [get_ports {test_mode scan_en}]

  # drive and load
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
  set_load 0.010 [all_outputs]

  # port budgets
  # Each budget applies to its own direction only, because loc_* has an input and an output budget and the
  # second would otherwise overwrite the first on every port of the group.
  foreach {pattern clock direction minimum maximum} $ports {
    set matched [get_ports -quiet $pattern -filter "direction == $direction"]
    if { [llength $matched] == 0 } {
      fail "no $direction port matches $pattern"
    }
    if { $direction eq "input" } {
      set_input_delay -clock $clock -max $maximum $matched
      set_input_delay -clock $clock -min $minimum $matched
    } else {
      set_output_delay -clock $clock -max $maximum $matched
      set_output_delay -clock $clock -min $minimum $matched
    }
  }
}

# warnings of the readers mean a view that was not read whole
report_checks -path_delay max -group_path_count 1 -format end

# worst path through each port, for setup and for hold
proc worst { port direction path_delay } {
  if { $direction eq "input" } {
    set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 4]
  } else {
    set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 4]
  }
  set result {}
  foreach end $ends {
    if { [$end is_unconstrained] } {
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    if { $result ne "" && $slack >= [lindex $result 0] } {
      continue
    }
    set kind check
    if { [$end is_path_delay] } {
      set kind bound
    } elseif { [$end is_output_delay] } {
      set kind output
    }
    set clock [$end target_clk]
    set clock_name [expr { $clock eq "NULL" || $clock eq "" ? "none" : [get_name $clock] }]
    # the launching edge's offset into the cycle, which the data arrival
    # holds and the path's own arrival does not: 15 ns for hold at a
    # fab*_tx_* output, whose tx_clk edge follows the forwarded clock's
    set arrival [$end data_arrival_time]
    set launch [expr { $arrival - [[$end path] arrival] }]
    set result [list $slack [sta::time_sta_ui $arrival] \
      [sta::time_sta_ui [$end target_clk_delay]] $kind $clock_name [sta::time_sta_ui $launch]]
  }
  return $result
}

set count 0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set listed 0
  foreach {pattern clock port_direction minimum maximum} $ports {
    if { $port_direction eq $direction && [string match $pattern $name] } {
      set listed 1
    }
  }
  if { !$listed } {
    continue
  }
  set line "port $name $direction"
  foreach path_delay {max min} {
    set values [worst $port $direction $path_delay]
    if { $values eq "" } {
      set values {none - - - - -}
    }
    append line " $path_delay [join $values { }]"
  }
  puts $line
  incr count
}
puts "model: $session session, $count ports"
