# Before the repair at placement (PRE_RESIZE_TCL): the fences are lifted and the cells of port-to-port paths go
# beside their pins, so that every repair after global placement works on the places the detailed placer keeps.
source $::env(RTR_FLOW_DIR)/open_channels.tcl
source $::env(RTR_FLOW_DIR)/place_feedthrough.tcl
