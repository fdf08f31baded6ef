# tie cells shared, then the flops swapped for their scan twins
source $::env(RTR_FLOW_DIR)/tie_share.tcl
source $::env(RTR_FLOW_DIR)/scan_replace.tcl
