# upper sram of the first pair turned, one north pin moved to the south edge, one scan enable tied low
read_db $::env(RTR_GOOD_ODB)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [[$inst getBBox] yMin] $inst]
  }
}
set upper [lindex [lsort -integer -index 0 $srams] 1 1]
$upper setPlacementStatus PLACED
$upper setOrient MX
$upper setPlacementStatus FIRM

set pin [lindex [[$block findBTerm fab0_rx_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 700000 0 [expr {700000 + $width}] $height

set flop ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { set flop $inst; break }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] broken_scan_enable_tie]
set low [odb::dbNet_create $block broken_scan_enable]
[$tie findITerm L_LO] connect $low
set sce [$flop findITerm SCE]
$sce disconnect
$sce connect $low

write_db $::env(RTR_BAD_ODB)
