# upper sram of the first pair turned, one north pin moved to the south edge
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

write_db $::env(RTR_BAD_ODB)
