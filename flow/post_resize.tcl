# After repair_design at placement (the fences are lifted before it, flow/pre_resize.tcl), setup is repaired on the worst
# TNS_END_PERCENT of the failing endpoints before detailed placement. A trial of this repair on run 009's placed
# database took setup from -11.44 to -3.75 ns in about ten minutes (runs/009-first-gds.rst, timing repair at
# placement); without it the tree's repair starts from the unsized fanout trees of repair_design.

# RTR_SKIP_REPAIR gives a quick pass through the later stages, for trying flow changes
if { ![info exists ::env(RTR_SKIP_REPAIR)] } {
  # The kit's Liberty allows 2.5 ns of slew, so repair_design leaves fanout trees of sg13g2_buf_1 with slews of 1
  # to 1.6 ns. After the tree in variant div of run 010, the failing core_clk paths spent 1 to 4.5 ns in stages
  # slower than 0.6 ns, and the worst recovery paths (reset fanout) 5.1 of 7.7 ns. The flow holds slews to a tenth
  # of the core period (RTR_FLOW_MAX_SLEW) and repairs the design again; sign-off reads the specification's SDC.
  set_max_transition $::env(RTR_FLOW_MAX_SLEW) [current_design]
  estimate_parasitics -placement
  repair_design_helper
  estimate_parasitics -placement
  repair_timing_helper -setup
  # strings of rebuffer cells are removed and the design repaired again (flow/unchain_buffers.tcl)
  source $::env(RTR_FLOW_DIR)/unchain_buffers.tcl
  if { [rtr_unchain_buffers 4] } {
    estimate_parasitics -placement
    repair_design_helper
    estimate_parasitics -placement
    repair_timing_helper -setup
  }
  report_wns
  report_tns
}
# test_mode is constant in both modes, so repair_design passes over it, and its one net from the south pin reached
# 111 pins across the die with 15.9 ns of slew at the slow corner (run 013, after placement). It is repaired here on its own, with its
# case analysis still in place.
rsz::repair_net_cmd [get_nets test_mode] 0 0.0 0.0

# cells that the repairs put on the SRAMs leave them on the side of their nets (flow/lift_off_macros.tcl)
source $::env(RTR_FLOW_DIR)/lift_off_macros.tcl
rtr_lift_off_macros
# cells added by the repair join the supply nets
global_connect
