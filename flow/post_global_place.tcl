# reset copy nets held out of the trial resize (pre_global_place.tcl), released before the scan chains are stitched
source $::env(RTR_FLOW_DIR)/reset_nets.tcl
unset_dont_touch $reset_nets

source $::env(RTR_FLOW_DIR)/scan_stitch.tcl
