# Port-to-port paths: their cells go beside their pins before the repair at placement.
# The specification lets loc_in_ready follow loc_in_prio in the same cycle (interface, local port, ingress), which
# leaves 7.5 - 3.4 - 3.0 - 0.25 = 0.85 ns from pin to pin at the slow corner. Global placement puts the select mux
# next to the port's ready registers: in run 011's placement m3 the mux and both port buffers stood about 600 um
# west of the two pins on the east edge, and the path took 1.25 ns (-0.400 ns). The cells of every constrained path
# from an input port to an output port, over all its branches, are moved here to the middle of its two pins, just inside the core, so that
# the path is one short chain; the registers that also feed those cells have a budget of over 4 ns to reach them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc rtr_pin_center { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 761 "port $name not found"
  }
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

estimate_parasitics -placement
set moved 0
set placed {}
set pairs {}
# every path of a pin pair, since a cell on its second-worst branch left among the registers becomes the worst
set paths [find_timing_paths -from [all_inputs] -to [all_outputs] -group_path_count 1000 -endpoint_path_count 100 \
  -unique_paths_to_endpoint]
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set pair "$start -> $end"
  if { ![dict exists $pairs $pair] } {
    lassign [rtr_pin_center $start] x1 y1
    lassign [rtr_pin_center $end] x2 y2
    # middle of the two pins, pulled inside the core by 20 um
    set x [expr { max([$core xMin] + 20 * $dbu, min([$core xMax] - 20 * $dbu, ($x1 + $x2) / 2)) }]
    set y [expr { max([$core yMin] + 20 * $dbu, min([$core yMax] - 20 * $dbu, ($y1 + $y2) / 2)) }]
    dict set pairs $pair [list $x $y 0 [get_property $path slack]]
  }
  lassign [dict get $pairs $pair] x y k slack
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if { $cell eq "" } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { [dict exists $placed $inst] } {
      continue
    }
    dict set placed $inst 1
    # a short row of cells, one site grid step apart, legalized by the detailed placer
    set cx [expr { [$core xMin] + ((int($x) - [$core xMin]) / $site_width) * $site_width - $k * 10 * $site_width }]
    set cy [expr { [$core yMin] + ((int($y) - [$core yMin]) / $row_height) * $row_height }]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr k
    incr moved
  }
  dict set pairs $pair [list $x $y $k $slack]
}
dict for {pair values} $pairs {
  lassign $values x y k slack
  utl::info FLW 762 [format "port-to-port path %s (slack %.3f ns): %d cells moved to %.1f %.1f um" \
    $pair $slack $k [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
utl::info FLW 763 "[llength $paths] port-to-port paths of [dict size $pairs] pin pairs, $moved cells moved beside their pins"
