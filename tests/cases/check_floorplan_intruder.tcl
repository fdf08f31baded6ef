# one entry switch cell, which serves no pin channel, moved into the first pin channel (keepout must fail)
# openroad -exit -no_init tests/cases/check_floorplan_intruder.tcl with RTR_GOOD_ODB and RTR_BAD_ODB
read_db $::env(RTR_GOOD_ODB)
set block [ord::get_db_block]

set lowest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ($lowest eq "" || [[$inst getBBox] yMin] < [[$lowest getBBox] yMin])} {
    set lowest $inst
  }
}
set sram_box [$lowest getBBox]
foreach inst [$block getInsts] {
  if {[string match u_buffer/entry_switch/* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setLocation [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}] [expr {[$sram_box yMax] + 20000}]
    puts "moved [$inst getName] into the first pin channel"
    break
  }
}
write_db $::env(RTR_BAD_ODB)
