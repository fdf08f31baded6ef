# Timing repair on the detailed-routed database at one corner: setup at slow, hold at fast or typ, each in sessions
# with that corner alone (flow/hold_corner.tcl gives the reason). RTR_ECO_STEP is extract, repair, route (the nets
# that lost their wires) or reroute (every signal net, once route has failed).
set corner $::env(RTR_ECO_CORNER)
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C max}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C min}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C min}
}
if { ![dict exists $corners $corner] } {
  utl::error FLW 790 "ECO corner $corner is neither slow, fast nor typ"
}
lassign [dict get $corners $corner] stdcell_view sram_view path_type
set check [expr { $path_type eq "max" ? "setup" : "hold" }]
set step $::env(RTR_ECO_STEP)
if { $step ni {extract repair route reroute} } {
  utl::error FLW 787 "ECO step $step is neither extract, repair, route nor reroute"
}
foreach file [list $::env(RTR_ODB) $::env(RTR_SDC_FILE) $::env(RTR_RCX_RULES)] {
  if { ![file readable $file] } {
    utl::error FLW 791 "$file is missing"
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/$stdcell_view.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_view.lib
read_db $::env(RTR_ODB)
if { $step in {extract repair} && ![design_is_routed] } {
  utl::error FLW 792 "$::env(RTR_ODB) is not detailed-routed"
}
# the flow's parasitics (flow/layer_rc.tcl), with this session's corner's capacitance
set ::env(RTR_WIRE_CORNER) $corner
source $::env(RTR_FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Parasitics are extracted from the routed wires only in sessions that do not write the database afterwards. The
# extraction rewrites the wires in the database, and the detailed router, reading them back, took the first wire of a
# port net for a diagonal one (DRT-1010) and stopped.
set spef [file rootname $::env(RTR_ODB)]_$corner.spef
proc rtr_eco_extract { } {
  global spef corner
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RTR_RCX_RULES)
  # the corner's capacitance scale (flow/signoff.mk)
  if { ![info exists ::env(RTR_RCX_CAP)] || ![string is double -strict $::env(RTR_RCX_CAP)] } {
    utl::error FLW 920 "RTR_RCX_CAP is not a number"
  }
  adjust_rc -cc_factor $::env(RTR_RCX_CAP) -gndc_factor $::env(RTR_RCX_CAP)
  write_spef $spef
}

# worst and total slack on the extracted parasitics
proc rtr_eco_timing { stage } {
  global spef corner check path_type
  read_spef $spef
  # drivers without parasitics, apart from those with no load (the tree's dummy loads)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated 0
  foreach line [split [sta::redirect_string_end] \n] {
    set pin [get_pins -quiet [string trim $line]]
    if { $pin ne "" && [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] } {
      puts "eco: no parasitics on the net of [string trim $line]"
      incr unannotated
    }
  }
  if { $unannotated } {
    utl::error FLW 793 "$unannotated loaded nets without parasitics $stage the ECO"
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $path_type]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $path_type]]
  if { abs($worst) > 1e6 } {
    utl::error FLW 794 "no constrained $check path at the $corner corner"
  }
  puts [format "eco: %s at the %s corner %s the ECO, WNS %.3f ns, TNS %.3f ns" $check $corner $stage $worst $total]
}

if { $step eq "extract" } {
  rtr_eco_extract
  exit
}

set block [ord::get_db_block]
set route_args [list -output_drc $::env(RTR_ECO_REPORTS)/eco_${corner}_drc.rpt -droute_end_iter \
  $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

if { $step ne "repair" } {
  # The detailed router keeps the wires of a routed database in its first three iterations and routes only the nets
  # without wires; from the fourth it repairs violations as usual. Should it fail, as it did with DRT-0206 on wires
  # that an extraction had rewritten, reroute takes the wires off every signal net in a session of its own (a second
  # routing in the failed session stalled at 76 violations) and routes the whole block from the guides, which the
  # incremental global routing has brought up to date.
  if { $step eq "reroute" } {
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set rerouted 0
  set kept [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2 } {
      continue
    }
    if { [$net getWire] eq "NULL" } {
      incr rerouted
    } else {
      dict set kept [$net getName] [list [[$net getWire] length] [[$net getWire] count]]
    }
  }
  if { !$rerouted } {
    puts "eco: no net to route at the $corner corner, the database is left as routed"
    exit
  }
  utl::info FLW 797 "$rerouted nets to route, [dict size $kept] keep their wires"

  detailed_route {*}$route_args
  for { set round 0 } { $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] } { incr round } {
    repair_antennas
    detailed_route {*}$route_args
  }
  if { ![design_is_routed] } {
    utl::error FLW 798 "nets left unrouted after the ECO at the $corner corner"
  }
  set drc [detailed_route_num_drvs]
  set moved 0
  # a wire counts as changed when its encoding has a different size or number of shapes
  dict for {name size} $kept {
    set wire [[$block findNet $name] getWire]
    if { $wire eq "NULL" || [list [$wire length] [$wire count]] ne $size } {
      incr moved
    }
  }
  if { [dict size $kept] } {
    utl::info FLW 799 "$moved of [dict size $kept] nets that kept their wires were changed by the detailed router"
  }

  write_db $::env(RTR_ODB)
  rtr_eco_extract
  rtr_eco_timing after
  puts [format "eco: %s at the %s corner after the ECO (%s), %d nets routed, %d DRC violations" \
    $check $corner $step $rerouted $drc]
  exit
}

rtr_eco_timing before

# masters before the repair, so that only new and resized cells move afterwards, and the pins of each net, so that
# every net that the ECO changes is routed again
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc rtr_net_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [rtr_net_pins $block]

# Changed nets get incremental global routes, with the layer adjustments of global routing, from the guides that the
# routed database keeps. The repair crashed in the router's net callback (addDirtyNet) unless the router had loaded
# them first.
source $::env(RTR_FLOW_DIR)/pre_grt.tcl
if { ![grt::have_routes] } {
  utl::error FLW 789 "$::env(RTR_ODB) holds no global routing guides"
}

if { $check eq "setup" } {
  set margin [expr { [info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0 }]
  set tns_percent [expr { [info exists ::env(TNS_END_PERCENT)] ? $::env(TNS_END_PERCENT) : 100 }]
  # clock gates are not cloned (flow/post_cts.tcl)
  set changed [repair_timing -setup -setup_margin $margin -repair_tns $tns_percent -skip_gate_cloning -verbose]
} else {
  set changed [repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose]
}
if { !$changed } {
  puts "eco: no cell changed at the $corner corner, the database is left as routed"
  exit
}

# The cells that the repair left alone are locked while the new and resized ones are legalized. Left free, the
# legalizer shifted their neighbours as well, and every net of a moved cell loses its wires.
set locked {}
set free 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } {
    continue
  }
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr free
  }
}
utl::info FLW 795 "$free new or resized cells to legalize, [llength $locked] locked"

source $::env(RTR_FLOW_DIR)/lift_off_macros.tcl
# the cell padding of every legalization in the flow (flow/padding.mk)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
global_route -start_incremental
rtr_lift_off_macros
detailed_placement
rtr_release_channels
global_route -end_incremental -congestion_report_file $::env(RTR_ECO_REPORTS)/congestion_eco_$corner.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# check_placement returns the number of violations, or nothing when there are none
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 796 "$violations placement violations after the ECO at the $corner corner"
}
global_connect

# every net whose pins changed loses its wires
set destroyed 0
dict for {name terms} [rtr_net_pins $block] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne $terms) } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 786 "wires taken off $destroyed more nets"
write_db $::env(RTR_ODB)
