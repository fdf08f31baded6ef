# shared buffer column against the east edge of the core, bank 0 at the bottom
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RTR_SRAM_MASTER)} {
    dict set by_name [$inst getName] $inst
  }
}
set srams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend srams [dict get $by_name $name]
}
if {[llength $srams] != 8} {
  utl::error FLW 901 "expected 8 $::env(RTR_SRAM_MASTER) instances, found [llength $srams]"
}

set master [[lindex $srams 0] getMaster]
set sram_width [$master getWidth]
set sram_height [$master getHeight]
# pin channel height between the SRAMs of a pair (RTR_CHANNEL_UM, default 110 um)
set channel_um 110.0
if {[info exists ::env(RTR_CHANNEL_UM)]} {
  set channel_um $::env(RTR_CHANNEL_UM)
}
set channel [expr {round($channel_um * $dbu)}]

set x [expr {[$core xMin] + (([$core xMax] - $sram_width - [$core xMin]) / $site_width) * $site_width}]
set y [$core yMin]

# facing pairs: the lower one mirrored with its pins up, the upper one with its pins down
# Placed by the database rather than place_macro, which moves a macro off the site grid to bring some pins onto tracks.
foreach {lower upper} $srams {
  set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
  $lower setOrient MX
  $lower setLocation $x $y
  set y [expr {$y + $sram_height + $channel}]
  set y [expr {[$core yMin] + int(ceil(double($y - [$core yMin]) / $row_height)) * $row_height}]
  $upper setOrient R0
  $upper setLocation $x $y
  set y [expr {$y + $sram_height}]
}

foreach inst $srams {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "sram [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
