# openroad -exit -no_init scripts/write_views.tcl
# VIEW_KIND is lef, netlist, spef or lib; VIEW_ODB, VIEW_OUTPUT and, for
# spef and lib, VIEW_CORNER name the inputs and the result

proc fail { message } {
  puts "FAIL views: $message"
  exit 1
}

foreach name {VIEW_KIND VIEW_ODB VIEW_OUTPUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
set kind $::env(VIEW_KIND)
set odb $::env(VIEW_ODB)
set output $::env(VIEW_OUTPUT)
if { ![file readable $odb] } {
  fail "$odb is missing"
}
file delete -force $output
read_db $odb
set block [ord::get_db_block]

switch $kind {
  lef {
    write_abstract_lef -bloat_occupied_layers $output

    # The abstract also covers TopMetal1 with an obstruction, over the
    # supply pins. Obstructions stop at the top signal layer instead, so
    # the chip can drop vias from TopMetal2 onto the straps.
    set tech [[ord::get_db] getTech]
    set top_level [[$tech findLayer $::env(VIEW_TOP_LAYER)] getRoutingLevel]
    set stream [open $output]
    set lines [split [read $stream] \n]
    close $stream
    set kept {}
    set section ""
    set dropped 0
    foreach line $lines {
      if { [regexp {^\s*OBS\s*$} $line] } {
        set section obs
      } elseif { $section ne "" && [regexp {^\s*END\s*$} $line] } {
        set section ""
      } elseif { $section ne "" && [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
        set section obs
        if { [[$tech findLayer $name] getRoutingLevel] > $top_level } {
          set section skip
          incr dropped
          continue
        }
      }
      if { $section ne "skip" } {
        lappend kept $line
      }
    }
    set stream [open $output w]
    puts -nonewline $stream [join $kept \n]
    close $stream
    puts "views: obstructions above $::env(VIEW_TOP_LAYER) removed on $dropped layers"
  }

  netlist {
    # Fill, spacer and tap cells are left out of the logical netlist and
    # kept in the one with supplies. Antenna cells stay in both, because
    # their pins load the nets of the parasitics.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] ni {POWER GROUND} } {
            incr signals
          }
        }
        if { $signals == 0 || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_FEEDTHROUGH|ENDCAP)} [$master getType]] } {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $output
    write_verilog -include_pwr_gnd [file rootname $output]_power.v
  }

  spef {
    set rules $::env(VIEW_RCX_RULES)
    if { ![file readable $rules] } {
      fail "$rules is missing"
    }
    # the corner's capacitance scale (flow/signoff.mk)
    if { ![info exists ::env(VIEW_CAP_FACTOR)] || ![string is double -strict $::env(VIEW_CAP_FACTOR)] } {
      fail "VIEW_CAP_FACTOR is not a number"
    }
    define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
    extract_parasitics -ext_model_file $rules
    adjust_rc -cc_factor $::env(VIEW_CAP_FACTOR) -gndc_factor $::env(VIEW_CAP_FACTOR)
    write_spef $output
  }

  lib {
    # one corner a session: with several loaded, the fast model takes the
    # slow corner's clock to output
    set corner $::env(VIEW_CORNER)
    set spef $::env(VIEW_SPEF)
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
    set process [lindex [split $corner _] 0]
    foreach file [list $platform/lib/sg13g2_stdcell_$corner.lib $spef {*}$::env(VIEW_SDC)] {
      if { ![file readable $file] } {
        fail "$file is missing"
      }
    }
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    set macros {}
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        dict set macros [[$inst getMaster] getName] 1
      }
    }
    foreach macro [dict keys $macros] {
      set view [lindex [glob -nocomplain $sram_libs/${macro}_${process}_*.lib] 0]
      if { $view eq "" } {
        fail "no $process Liberty for $macro"
      }
      read_liberty $view
    }
    read_spef $spef

    # the model's SDC has no set_driving_cell, because the driver's delay
    # would enter every arc of the model and again at the chip
    set model_sdc [file rootname $output].sdc
    set stream [open $model_sdc w]
    foreach file $::env(VIEW_SDC) {
      set source [open $file]
      foreach line [split [read $source] \n] {
        if { ![regexp {^\s*set_driving_cell\s} $line] } {
          puts $stream $line
        }
      }
      close $source
    }
    close $stream

    # scan_en low, as in operation; the flow alone leaves it free.
    # ::clock_tree_built stays unset, so the SDC helper gives port delays
    # without a reference pin, which the measurements below can replace.
    # write_timing_model sets port delays aside in any case.
    unset -nocomplain ::env(RTR_SCAN_EN_FREE)
    read_sdc $model_sdc
    file delete $model_sdc
    set_propagated_clock [all_clocks]

    # the output loads of the SDC are timed wrongly until the parasitics
    # are read again
    read_spef $spef

    # the chip derates the model's arcs as cells, so the block's own
    # derate is taken out to avoid counting it twice
    unset_timing_derate

    write_timing_model -library_name rtr_top_$corner $output

    # arrivals at the SDC's loads, every data input at 0 ns from a virtual
    # clock, so that register paths and paths from pins are told apart
    create_clock -name model_input -period 7.5
    set_input_delay 0 -clock model_input [all_inputs -no_clocks]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    # earliest or latest delay to a pin from each clock edge, by clock, edge and transition
    proc arrivals { name path_delay } {
      set vertex [lindex [[sta::find_pin $name] vertices] 0]
      set found {}
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge $path_delay]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock_name mark] } {
            continue
          }
          set clock [sta::find_clock $clock_name]
          if { $clock eq "NULL" || $clock eq "" } {
            continue
          }
          set delay [expr { [$path arrival] - [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
          set key [list $clock_name $mark $edge]
          if { ![dict exists $found $key] || [tcl::mathfunc::$path_delay $delay [dict get $found $key]] == $delay } {
            dict set found $key $delay
          }
        }
        $paths finish
      }
      return $found
    }

    # clock of each clock input
    set port_clocks {}
    foreach clock [all_clocks] {
      foreach source [$clock sources] {
        dict set port_clocks [get_full_name $source] [get_name $clock]
      }
    }

    # earliest and latest delay to each output, from register paths
    set outputs {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      dict set outputs $name [list [arrivals $name min] [arrivals $name max]]
    }

    # earliest and latest delay between two pins, by the transition at the second
    proc pin_to_pin { from to } {
      set found {}
      foreach path_delay {min max} {
        foreach edge {rise fall} {
          set ends [find_timing_paths -from [get_ports $from] -${edge}_to [get_ports $to] -path_delay $path_delay]
          foreach end $ends {
            dict set found $path_delay $edge [$end data_arrival_time]
          }
        }
      }
      return $found
    }

    # start and end index of the brace group that begins at start
    proc group_end { text start } {
      set depth 0
      for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if { $character eq "\{" } {
          incr depth
        } elseif { $character eq "\}" && [incr depth -1] == 0 } {
          return $end
        }
      }
      fail "unbalanced group at $start"
    }

    # the timing groups of a pin group, each as its text
    proc timing_groups { group } {
      set found {}
      foreach match [regexp -all -inline -indices {timing\(\) \{} $group] {
        set start [lindex $match 0]
        lappend found [string range $group $start [group_end $group $start]]
      }
      return $found
    }

    # a timing group with a delay added to every value of one table
    proc shift_table { timing table delay } {
      set start [string first "$table\(" $timing]
      if { $start < 0 } {
        return $timing
      }
      if { ![regexp -indices -start $start {values\("([^"]*)"\)} $timing -> range] } {
        fail "no values in $table"
      }
      set shifted {}
      foreach value [split [string range $timing {*}$range] ,] {
        lappend shifted [format %.5f [expr { [string trim $value] + [sta::time_sta_ui $delay] }]]
      }
      return [string replace $timing {*}$range [join $shifted ,]]
    }

    # Each arc of an output is written from the latest arrival only, so the chip would time hold at the block's
    # ports from the slowest path (0.675 ns late at apb_prdata[20], slow corner). Each is given a second arc from
    # the earliest arrival, marked by min_delay_flag. OpenSTA reads no such flag and keeps one of two arcs that
    # differ only in their values, so the second one also names the functional mode, in which the model is
    # written, as its sdf_cond. A when condition would not do: under case analysis OpenSTA then drops the first.
    set early_attributes [list "min_delay_flag : true;" "sdf_cond : \"test_mode == 1'b0 && scan_en == 1'b0\";"]
    proc early_arc { timing attributes } {
      regexp -indices {timing_type : [a-z_]+;} $timing range
      set lines [join [lmap attribute $attributes { string cat "\n" [string repeat { } 8] $attribute }] ""]
      return [string replace $timing [lindex $range 1] [lindex $range 1] ";$lines"]
    }

    # scalar arcs from core_clk, written in the same way as those of write_timing_model
    proc scalar_arc { rise fall rise_slew fall_slew attributes } {
      set lines [list "timing() \{" "  related_pin : \"core_clk\";" "  timing_type : rising_edge;"]
      foreach attribute $attributes {
        lappend lines "  $attribute"
      }
      lappend lines "  cell_rise(scalar) \{" "    values(\"[format %.5f [sta::time_sta_ui $rise]]\");" "  \}" \
        "  rise_transition(scalar) \{" "    values(\"[format %.5f $rise_slew]\");" "  \}" \
        "  cell_fall(scalar) \{" "    values(\"[format %.5f [sta::time_sta_ui $fall]]\");" "  \}" \
        "  fall_transition(scalar) \{" "    values(\"[format %.5f $fall_slew]\");" "  \}" "\}"
      return [join $lines "\n[string repeat { } 6]"]
    }

    set stream [open $output]
    set text [read $stream]
    close $stream
    set pins [lreverse [regexp -all -inline -indices {pin\("[^"]+"\) \{} $text]]
    set counts {early 0 divided 0}
    foreach match $pins {
      set start [lindex $match 0]
      set end [group_end $text $start]
      set group [string range $text $start $end]
      regexp {pin\("([^"]+)"\)} $group -> name

      if { ![dict exists $outputs $name] } {
        continue
      }
      lassign [dict get $outputs $name] early late

      # write_timing_model relates an output only to a clock defined on a
      # port. The outputs launched by tx_clk get no arc, and each forwarded
      # clock output one from itself. Both are given scalar arcs from
      # core_clk at the SDC's output load, because the divider follows the
      # rising edge of core_clk.
      set others [lsearch -all -inline -not -exact [regexp -all -inline {related_pin : "[^"]+"} $group] "related_pin : \"$name\""]
      set divided {}
      foreach {side delays} [list min $early max $late] {
        dict for {key delay} $delays {
          lassign $key clock_name mark edge
          if { [[sta::find_clock $clock_name] is_generated] } {
            set key [list $side $edge]
            if { ![dict exists $divided {*}$key] || [tcl::mathfunc::$side $delay [dict get $divided {*}$key]] == $delay } {
              dict set divided {*}$key $delay
            }
          }
        }
      }
      set complete 1
      foreach key {{min rise} {min fall} {max rise} {max fall}} {
        if { ![dict exists $divided {*}$key] } {
          set complete 0
        }
      }
      if { [llength $others] == 0 && $complete && [regexp {capacitance : ([^;]+);} $group -> capacitance] } {
        set port [get_ports $name]
        set slews [list [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
        set lines [list "pin(\"$name\") \{" "  direction : output;" "  capacitance : $capacitance;" \
          "  [scalar_arc [dict get $divided max rise] [dict get $divided max fall] {*}$slews {}]" \
          "  [scalar_arc [dict get $divided min rise] [dict get $divided min fall] {*}$slews $early_attributes]" "\}"]
        set text [string replace $text $start $end [join $lines "\n[string repeat { } 4]"]]
        dict incr counts divided
        continue
      }

      # an early arc beside each clocked and each pin to pin arc
      set edited $group
      foreach timing [timing_groups $group] {
        if { ![regexp {related_pin : "([^"]+)"} $timing -> related] || ![regexp {timing_type : ([a-z_]+);} $timing -> type] } {
          continue
        }
        set shifts {}
        if { $type in {rising_edge falling_edge} && [dict exists $port_clocks $related] } {
          set mark [expr { $type eq "rising_edge" ? "^" : "v" }]
          foreach edge {rise fall} {
            set key [list [dict get $port_clocks $related] $mark $edge]
            if { [dict exists $early $key] && [dict exists $late $key] } {
              dict set shifts $edge [expr { [dict get $early $key] - [dict get $late $key] }]
            }
          }
        } elseif { $type eq "combinational" } {
          set delays [pin_to_pin $related $name]
          foreach edge {rise fall} {
            if { [dict exists $delays min $edge] && [dict exists $delays max $edge] } {
              dict set shifts $edge [expr { [dict get $delays min $edge] - [dict get $delays max $edge] }]
            }
          }
        }
        if { [dict size $shifts] != 2 } {
          continue
        }
        set changed [early_arc $timing $early_attributes]
        foreach edge {rise fall} {
          set changed [shift_table $changed cell_$edge [dict get $shifts $edge]]
        }
        set edited [string map [list $timing "$timing\n[string repeat { } 6]$changed"] $edited]
        dict incr counts early
      }
      set text [string replace $text $start $end $edited]
    }
    set stream [open $output w]
    puts -nonewline $stream $text
    close $stream
    puts "views: [dict get $counts early] early arcs, [dict get $counts divided] outputs of the divided clocks with arcs from core_clk"
  }

  default {
    fail "unknown VIEW_KIND $kind"
  }
}

if { ![file exists $output] || [file size $output] == 0 } {
  fail "$output was not written"
}
puts "views: wrote $output"
