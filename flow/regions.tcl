set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# fence of 50% cell density, so that scan and repair can grow inside it
set fence_density 0.5
# receive registers stay within 150 um of their pins, which stand 10 um outside the core
set receive_depth [expr {round(140.0 * $dbu)}]

# one fence: region, box and group of the given instances
proc make_fence {name box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  lassign $box x1 y1 x2 y2
  puts [format "fence %s: %d cells, %.1f %.1f %.1f %.1f um" $name [llength $members] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc snap {value origin step} {
  return [expr {$origin + int(round(double($value - $origin) / $step)) * $step}]
}

# bank registers and their tie cells in the pin channel of each sram pair
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RTR_SRAM_MASTER)} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams]

set pair 0
foreach {lower upper} $srams {
  set members {}
  foreach sram [list $lower $upper] {
    # the bank is two levels above the macro: rtr_bank, then rtr_sram_2p_256x32
    set prefix "[join [lrange [split [$sram getName] /] 0 end-2] /]/"
    foreach inst [$block getInsts] {
      if {$inst ne $sram && [string first $prefix [$inst getName]] == 0} {
        lappend members $inst
      }
    }
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        set cell [[$driver getInst] getMaster]
        if {[$driver isOutputSignal] && [string match *tie* [$cell getName]]} {
          lappend members [$driver getInst]
        }
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 903 "no bank cells found beside [$lower getName]"
  }
  set box [list [[$lower getBBox] xMin] [[$lower getBBox] yMax] [$core xMax] [[$upper getBBox] yMin]]
  make_fence bank_channel$pair $box [lsort -unique $members]
  incr pair
}

# entry and exit switches at the channel mouths, west of the column. They reach every bank, and the SRAMs block
# Metal2 to Metal4, so placed anywhere above the column their data buses cannot be routed down to the channels
set column_west [$core xMax]
set column_top [$core yMin]
foreach sram $srams {
  set column_west [expr {min($column_west, [[$sram getBBox] xMin])}]
  set column_top [expr {max($column_top, [[$sram getBBox] yMax])}]
}
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^u_buffer/(entry|exit)_switch/} [string map {\\ {}} [$inst getName]]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  utl::error FLW 906 "no switch cells found"
}
# least width of the strip (RTR_STRIP_UM); by default it is as wide as its cells need at 35%, since a 300 um strip
# spread the switches away from the channel mouths and global routing overflowed more. The switch cells have twice
# the pins per area of the rest of the logic, and the repair at placement adds a third to their area with the wire
# and fanout buffers of the bank buses. Sized at the fence density of 50%, the strip stood at 70% after the tree in
# run 012's release pass, and detailed routing left 2,083 of its 2,292 violations there.
set strip_density 0.35
set strip_um 0.0
if {[info exists ::env(RTR_STRIP_UM)]} {
  set strip_um $::env(RTR_STRIP_UM)
}
set strip_width [expr {$strip_um * $dbu}]
set width [expr {max($strip_width, [cell_area $members] / $strip_density / double($column_top - [$core yMin]))}]
set x1 [snap [expr {$column_west - $width}] [$core xMin] $site_width]
make_fence switches [list $x1 [$core yMin] $column_west $column_top] $members
set strip_west $x1

# receive unit of each fabric port next to its pins
foreach port {0 1 2 3 4 5} {
  # registers on the port's rx clock, and the rest of its receive unit
  set members {}
  foreach cell [all_registers -cells -clock [get_clocks rx_clk$port]] {
    lappend members [sta::sta_to_db_inst $cell]
  }
  # database names keep the backslashes of escaped brackets
  foreach inst [$block getInsts] {
    if {[regexp "\\\[$port\\\]\[^/\]*/receive/" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    utl::error FLW 904 "no receive registers found for port $port"
  }

  # write side of both fifos and the rx reset logic: the fan-in of those registers, up to the next register
  # the fenced registers are fed only through this logic, so without it a buffered fabric pin gives
  # the fence no pull towards the pins and global placement diverges
  set unit_pattern "^\[^/\]*\\\[$port\\\]\[^/\]*/(flit_fifo|answer_fifo|rx_reset)/"
  set nets {}
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set visited [dict create]
  set write_side 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$driver getMaster] isSequential]} continue
      if {![regexp $unit_pattern [string map {\\ {}} [$driver getName]]]} continue
      lappend members $driver
      incr write_side
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  if {!$write_side} {
    utl::error FLW 905 "no fifo write logic found for port $port"
  }
  set members [lsort -unique $members]

  set xs {}
  set ys {}
  foreach bterm [$block getBTerms] {
    if {![string match fab${port}_* [$bterm getName]]} continue
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set north [expr {[tcl::mathfunc::max {*}$ys] >= [$die yMax]}]
  if {!$north} {
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
  }

  set length [expr {max($high - $low, [cell_area $members] / $fence_density / $receive_depth)}]
  set center [expr {($low + $high) / 2.0}]
  if {$north} {
    set x1 [snap [expr {$center - $length / 2}] [$core xMin] $site_width]
    set x2 [snap [expr {$center + $length / 2}] [$core xMin] $site_width]
    set y1 [snap [expr {[$core yMax] - $receive_depth}] [$core yMin] $row_height]
    set box [list $x1 $y1 $x2 [$core yMax]]
  } else {
    set y1 [snap [expr {$center - $length / 2}] [$core yMin] $row_height]
    set y2 [snap [expr {$center + $length / 2}] [$core yMin] $row_height]
    set x2 [snap [expr {[$core xMin] + $receive_depth}] [$core xMin] $site_width]
    set box [list [$core xMin] $y1 $x2 $y2]
  }
  make_fence receive$port $box $members
}

# tx_clk divider and its clock mux at the core_clk pin, so that the transmit tree starts at the clock's root.
# Without a fence, placement puts them next to their loads (about 2,100 um from the pin in run 009). Moved to the pin
# only before the tree (run 010, commit cba65c4), the divider kept its scan neighbour from its old place, about
# 1,100 um away: 0.21 pF on its output and 1.25 ns from clock to output at the slow corner. Fenced here (variant div of
# run 010), it is placed and stitched at the pin, with 0.008 pF and 0.44 ns, and tx_clk reached its registers by
# 3.61 ns at most after the tree instead of 5.54 ns. The tree step holds the cells there (pre_cts.tcl).
set members {}
foreach inst [$block getInsts] {
  if {[string match u_tx_divider/* [$inst getName]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  utl::error FLW 907 "no tx_clk divider cells found"
}
set pins [[$block findBTerm core_clk] getBPins]
if {[llength $pins] != 1} {
  utl::error FLW 908 "core_clk has [llength $pins] pins, one expected"
}
set pin [[lindex $pins 0] getBBox]
if {[$pin yMax] > [$die yMin] + 2 * $dbu} {
  utl::error FLW 909 "core_clk is not on the south edge, where the divider fence is drawn"
}
set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
set x1 [snap [expr {$center - 20 * $dbu}] [$core xMin] $site_width]
set x2 [snap [expr {$center + 20 * $dbu}] [$core xMin] $site_width]
make_fence tx_divider [list $x1 [$core yMin] $x2 [expr {[$core yMin] + 4 * $row_height}]] $members

# output allocator at half the column's height, west of the switch strip
# Unfenced, the placer put it above the slot table (y 1,420 to 1,890 um), so every grant path ran to the top of the
# die and back down to the banks. Fenced here, placed setup TNS went from -2,343 to -887 ns (runs/011-placed-timing.rst).
set members {}
foreach inst [$block getInsts] {
  if {[string match u_buffer/allocator/* [$inst getName]]} {
    lappend members $inst
  }
}
if {![llength $members]} {
  utl::error FLW 910 "no allocator cells found"
}
set side [expr {sqrt([cell_area $members] / $fence_density)}]
set west [expr {[$core xMin] + $receive_depth}]
set center_x [expr {$west + 0.7 * ($strip_west - $west)}]
set center_y [expr {([$core yMin] + $column_top) / 2.0}]
set box [list [snap [expr {$center_x - $side / 2}] [$core xMin] $site_width] [snap [expr {$center_y - $side / 2}] [$core yMin] $row_height] \
  [snap [expr {$center_x + $side / 2}] [$core xMin] $site_width] [snap [expr {$center_y + $side / 2}] [$core yMin] $row_height]]
make_fence allocator $box $members
