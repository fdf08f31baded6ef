# Fences guide global placement only; they are removed before the repair at placement.
# Repair buffers on nets that cross the SRAM column land on the macros or in the pin channels, where the detailed
# placer finds no site for a cell outside the channel fence. Repair buffers inside the other fences (allocator,
# switch strip, receive units, divider) join no fence either, so the detailed placer moved them out: in run 011's
# placement m3, legalizing the repaired database moved 2,315 cells more than 50 um (up to 225 um, fanout buffers of
# the allocator's arbiters) and took setup from -0.400 to -0.941 ns (runs/012-placement-legalization.rst).
# Once global placement has put every fenced cell in its fence, all fences are removed, so the detailed placer
# legalizes every cell near the place that global placement and repair gave it.
set block [ord::get_db_block]
set removed {}
foreach region [$block getRegions] {
  lappend removed [$region getName]
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
if { ![llength [lsearch -all -glob $removed bank_channel*]] || [lsearch $removed allocator] < 0 } {
  utl::error FLW 750 "fences of the floorplan not found after global placement (found: $removed)"
}
utl::info FLW 751 "[llength $removed] fences removed after global placement: [lsort $removed]"
global_connect
