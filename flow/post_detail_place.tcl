# pin channel fences of the repair at placement, once the cells are legalized (flow/lift_off_macros.tcl)
source $::env(RTR_FLOW_DIR)/lift_off_macros.tcl
rtr_release_channels
