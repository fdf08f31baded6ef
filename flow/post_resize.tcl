# After repair_design at placement: the bank channel fences are removed, and setup is repaired on the worst
# TNS_END_PERCENT of the failing endpoints before detailed placement. A trial of this repair on run 009's placed
# database took setup from -11.44 to -3.75 ns in about ten minutes (runs/009-first-gds.rst, timing repair at
# placement); without it the tree's repair starts from the unsized fanout trees of repair_design.
source $::env(RTR_FLOW_DIR)/open_channels.tcl

# RTR_SKIP_REPAIR gives a quick pass through the later stages, for trying flow changes
if { ![info exists ::env(RTR_SKIP_REPAIR)] } {
  estimate_parasitics -placement
  repair_timing_helper -setup
  report_wns
  report_tns
}
# cells added by the repair join the supply nets
global_connect
