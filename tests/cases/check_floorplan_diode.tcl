# an antenna diode on an entry switch net, which reaches no pin of the channel, placed in the first pin channel
# (keepout must fail)
# openroad -exit -no_init tests/cases/check_floorplan_diode.tcl with RTR_GOOD_ODB and RTR_BAD_ODB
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
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] stray_diode]
    $diode setLocation [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}] [expr {[$sram_box yMax] + 20000}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    puts "stray_diode on [$net getName] in the first pin channel"
    break
  }
}
write_db $::env(RTR_BAD_ODB)
