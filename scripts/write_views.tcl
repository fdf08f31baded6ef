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

    # scan_en low, as in operation; the flow alone leaves it free
    unset -nocomplain ::env(RTR_SCAN_EN_FREE)
    set ::clock_tree_built 1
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

    # write_timing_model relates an output only to a clock defined on a
    # port. The outputs launched by tx_clk get no arc, and each forwarded
    # clock output one from itself. Both are given a scalar arc from
    # core_clk at the SDC's output load, because the divider follows the
    # rising edge of core_clk.
    sta::worst_slack_cmd max
    set arcs {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set pin [sta::find_pin $name]
      set vertex [lindex [$pin vertices] 0]
      set delays {}
      foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while { [$paths has_next] } {
          set path [$paths next]
          if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock_name mark] } {
            continue
          }
          set clock [sta::find_clock $clock_name]
          if { ![$clock is_generated] } {
            continue
          }
          set delay [expr { [$path arrival] - [$clock time [expr { $mark eq "^" ? "rise" : "fall" }]] }]
          if { ![dict exists $delays $edge] || $delay > [dict get $delays $edge] } {
            dict set delays $edge $delay
          }
        }
        $paths finish
      }
      if { [dict size $delays] == 2 } {
        dict set arcs $name [list [sta::time_sta_ui [dict get $delays rise]] [sta::time_sta_ui [dict get $delays fall]] \
          [get_property $port slew_max_rise] [get_property $port slew_max_fall]]
      }
    }

    set stream [open $output]
    set text [read $stream]
    close $stream
    set added 0
    dict for {name values} $arcs {
      set start [string first "pin(\"$name\") \{" $text]
      if { $start < 0 } {
        fail "pin $name not found in $output"
      }
      set depth 0
      for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
        set character [string index $text $end]
        if { $character eq "\{" } {
          incr depth
        } elseif { $character eq "\}" && [incr depth -1] == 0 } {
          break
        }
      }
      set group [string range $text $start $end]
      set others [lsearch -all -inline -not -exact [regexp -all -inline {related_pin : "[^"]+"} $group] "related_pin : \"$name\""]
      if { [llength $others] > 0 || ![regexp {capacitance : ([^;]+);} $group -> capacitance] } {
        continue
      }
      lassign $values rise fall rise_slew fall_slew
      set indent "\n[string repeat { } 4]"
      set arc [join [list "pin(\"$name\") \{" "  direction : output;" "  capacitance : $capacitance;" \
        "  timing() \{" "    related_pin : \"core_clk\";" "    timing_type : rising_edge;" \
        "    cell_rise(scalar) \{" "      values(\"[format %.5f $rise]\");" "    \}" \
        "    rise_transition(scalar) \{" "      values(\"[format %.5f $rise_slew]\");" "    \}" \
        "    cell_fall(scalar) \{" "      values(\"[format %.5f $fall]\");" "    \}" \
        "    fall_transition(scalar) \{" "      values(\"[format %.5f $fall_slew]\");" "    \}" \
        "  \}"] $indent]
      set text [string replace $text $start $end "$arc\n    \}"]
      incr added
    }
    set stream [open $output w]
    puts -nonewline $stream $text
    close $stream
    puts "views: $added outputs of the divided clocks given arcs from core_clk"
  }

  default {
    fail "unknown VIEW_KIND $kind"
  }
}

if { ![file exists $output] || [file size $output] == 0 } {
  fail "$output was not written"
}
puts "views: wrote $output"
