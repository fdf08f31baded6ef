# Antennas: diodes and jumpers on the global routes, before the hold sessions and detailed routing (flow/config.mk).
# On trial h3's global routing (run 018) one round at a ratio margin of 10% found 437 nets, inserted 282 jumpers and
# 397 diodes, rerouted 1,536 nets in 58 s at 3 threads without overflow, and left 21 nets. In run 019's pass p10 such
# a round left 23, but the round after detailed routing found 153 nets, since the detailed routes climb to other
# layers than the global ones, and its diodes and the router's incremental runs took the routing violations from
# 3,867 to 6,709. Three rounds at a margin of 30% here catch the nets near the limit before detailed routing.
# diodes for the gates that the repairs put on SRAM outputs
source $::env(RTR_FLOW_DIR)/macro_diodes.tcl
global_route -start_incremental
rtr_macro_diodes
global_connect
detailed_placement
global_route -end_incremental
rtr_macro_diode_report

repair_antennas -iterations 3 -ratio_margin 30
# check_placement returns the number of violations, or nothing when there are none
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 914 "$violations placement violations after the antenna repair on the global routes"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# setup-critical nets for the hold sessions of the fast and typical corners
source $::env(RTR_FLOW_DIR)/setup_critical.tcl
rtr_write_setup_critical $::env(RESULTS_DIR)/5_1_grt.critical
