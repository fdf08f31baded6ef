# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: the TopMetal1 straps are the block's supply pins, and the chip's TopMetal2 feeds them from above
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps lie at mid-row height, 1.89 um clear of the rails on either side. pdngen stacks no via through a
# strap, so a strap laid over a rail cut that rail off TopMetal1 and left it to channel repair, which failed (PDN-0179).
set block [ord::get_db_block]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -spacing 35.6 -offset [expr {3.5 * $row_height}]
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# sram grid: Metal5 straps across the Metal4 supply pins, 20 um apart so that every pin (the shortest is 47 um) gets two of each net
define_pdn_grid -name sram -macro -cells $::env(RTR_SRAM_MASTER) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -spacing 8.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
