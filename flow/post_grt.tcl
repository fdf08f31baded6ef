# setup-critical nets for the hold sessions of the fast and typical corners
source $::env(RTR_FLOW_DIR)/setup_critical.tcl
rtr_write_setup_critical $::env(RESULTS_DIR)/5_1_grt.critical
