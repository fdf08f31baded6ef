# Repair buffers on nets that cross the SRAM column land on the macros or in the pin channels, where the detailed
# placer finds no site for a cell outside the channel fence. Once global placement has put the bank registers in
# their channels, the channel fences are removed, so those buffers are legalized into the channels.
set block [ord::get_db_block]
set removed 0
foreach region [$block getRegions] {
  if { ![string match bank_channel* [$region getName]] } {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr removed
}
if { $removed == 0 } {
  utl::error FLW 750 "no bank channel fences found"
}
utl::info FLW 751 "$removed bank channel fences removed after global placement"
global_connect
