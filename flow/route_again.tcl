# Global routing of every signal net once more, from scratch, after the global routing stage and before the hold
# sessions. openroad -exit -no_init flow/route_again.tcl with RTR_ROUTE_AGAIN_STEP (route, then repair), RTR_ODB
# (read and written back), RTR_SDC_FILE, RTR_CONGESTION_REPORT, RTR_ANTENNA_REPORT and RTR_SETUP_CRITICAL (repair,
# written), TNS_END_PERCENT (repair). The route step routes; the repair step repairs design and setup on the new
# routes, routes what it changed, repairs antennas and writes the hold sessions' list of setup-critical nets.
#
# The stage's repairs and the hold sessions route only the nets they change, and detailed routing follows the guides
# in the database. On pass p25's (1,612,482 guides) it stood at 17,606 violations after its iteration 3; on the same
# database routed again from scratch (1,182,448 guides, no overflow) at 4,072 (run 028).
#
# The clock nets keep the routes of the global routing stage. Routed again together with the signal nets, they took
# detours around the congestion that the stage's repairs had left: on p25's database the core clock net
# clknet_4_7_0_core_clk_root grew from 0.40 to 0.96 pF, the delay to the next tree level at the slow corner from 0.29
# to 1.18 ns, two write data registers of one bank drew 1.78 ns apart, and slow-corner setup read -1.636 ns against
# -0.908 ns before, hold -1.086 ns against +0.241 ns (run 029). Only the signal nets are handed to the router here
# (grt::add_net_to_route); the router does not see the clock wires, which took 2.5 to 2.9% of each layer's capacity in
# that full routing.
#
# The repairs run in a session of their own, on the routes read back from the database: in the routing session the
# router holds the signal nets only, and the first legalization of the antenna repair that moved a clocked cell
# stopped the trial with a segmentation fault (run 029).
set step $::env(RTR_ROUTE_AGAIN_STEP)
if { $step ni {route repair} } {
  utl::error FLW 945 "route_again step $step is neither route nor repair"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(RTR_ODB)
# the flow's parasitics (flow/layer_rc.tcl), with the slow corner's capacitance
set ::env(RTR_WIRE_CORNER) slow
source $::env(RTR_FLOW_DIR)/layer_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(RTR_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source $::env(RTR_FLOW_DIR)/pre_grt.tcl
set block [ord::get_db_block]

if { $step eq "route" } {
  estimate_parasitics -global_routing
  puts "setup on the routes before:"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  set signals 0
  set clocks 0
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    switch -- [$net getSigType] {
      SIGNAL {
        grt::add_net_to_route $net
        incr signals
      }
      CLOCK {
        incr clocks
      }
    }
  }
  utl::info FLW 946 "$signals signal nets routed again, $clocks clock nets keep their routes"
  global_route -congestion_iterations 60 -critical_nets_percentage 30 -allow_congestion -verbose \
    -congestion_report_file $::env(RTR_CONGESTION_REPORT)
  write_db $::env(RTR_ODB)
  exit
}

# Design and setup repair on the new routes, before the antennas. The stage's repairs are timed on estimates for the
# nets they change, whose routes come only in the incremental routing after them, and some of those routes take long
# detours in the crowded band in front of the SRAM column: on pass p29's stage (as on p28's) setup read -0.716 ns at
# the end of the stage's repair and -1.678 ns on its routes, where exit_switch/select[49]'s buffer wire68205 at
# y 476 um drove loads at y 1,058 to 1,323 um over 6,192 um of guides (0.974 pF, 2.85 ns of slew), and the reset
# net of wire69507 ran 2,988 um of guides to four exit switch registers 800 um away (recovery -1.443 ns). The repair
# here is timed on the routes that detailed routing will follow. On a copy of p29's stage database (run 031, trial
# ra1): -1.792 ns (TNS -445.8) on the new routes, repair_design 36 buffers on 21 nets (18 s), repair_timing -0.566 ns
# (205 s), -0.565 ns (TNS -98.0) once its nets were routed, -0.556 ns (TNS -94.7) after the antenna repair.
estimate_parasitics -global_routing
puts "setup on the new routes before repair:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
global_route -start_incremental
repair_design -verbose -match_cell_footprint
repair_timing -setup -setup_margin 0 -repair_tns $::env(TNS_END_PERCENT) -skip_gate_cloning -match_cell_footprint \
  -verbose
# the legalization of every flow session (flow/lift_off_macros.tcl, flow/padding.mk)
source $::env(RTR_FLOW_DIR)/lift_off_macros.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
rtr_lift_off_macros
detailed_placement
rtr_release_channels
global_route -end_incremental -congestion_report_file $::env(RTR_CONGESTION_REPORT).repair
estimate_parasitics -global_routing
puts "setup after the repairs and their routing:"
report_worst_slack -max -digits 3
report_tns -max -digits 3

# antennas again, since the jumpers of flow/post_grt.tcl went with the old routes
repair_antennas -iterations 3 -ratio_margin 30
# check_placement returns the number of violations, or nothing when there are none
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 944 "$violations placement violations after the antenna repair on the new routes"
}
check_antennas -report_file $::env(RTR_ANTENNA_REPORT)
global_connect

estimate_parasitics -global_routing
puts "setup on the routes after:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
# the hold sessions' list of setup-critical nets, on these routes
source $::env(RTR_FLOW_DIR)/setup_critical.tcl
rtr_write_setup_critical $::env(RTR_SETUP_CRITICAL)
write_db $::env(RTR_ODB)
