# layers, capacities and wrappers shared with the hold and ECO sessions
source $::env(RTR_FLOW_DIR)/pre_grt.tcl

# antenna diodes beside the SRAM pins and the gates on SRAM outputs, legalized before the first routes
source $::env(RTR_FLOW_DIR)/macro_diodes.tcl
rtr_macro_diodes
global_connect
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
# check_placement returns the number of violations, or nothing when there are none
set violations [check_placement -verbose]
if { $violations ne "" && $violations > 0 } {
  utl::error FLW 784 "$violations placement violations after the SRAM antenna diodes"
}
rtr_macro_diode_report
