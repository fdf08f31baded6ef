# openroad -exit -no_init scripts/check_lef.tcl
# CHECK_ODB is the final layout, CHECK_LEF its abstract; obstructions must
# cover the block up to CHECK_TOP_LAYER, and the supply pins lie on
# CHECK_SUPPLY_LAYER, with nothing above it.

proc fail { message } {
  puts "FAIL lef: $message"
  exit 1
}

foreach name {CHECK_ODB CHECK_LEF CHECK_TOP_LAYER CHECK_SUPPLY_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
foreach file [list $::env(CHECK_ODB) $::env(CHECK_LEF)] {
  if { ![file readable $file] } {
    fail "$file is missing"
  }
}

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
read_lef -library $::env(CHECK_LEF)
set master [$db findMaster [$block getName]]
if { $master eq "NULL" } {
  fail "no macro [$block getName] in $::env(CHECK_LEF)"
}
set top_level [[$tech findLayer $::env(CHECK_TOP_LAYER)] getRoutingLevel]
set supply_layer [$tech findLayer $::env(CHECK_SUPPLY_LAYER)]
set supply_level [$supply_layer getRoutingLevel]
set problems {}

proc box_key { box } {
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline
set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  lappend problems "size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
}

# signal and supply pins against the layout
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if { $mterm eq "NULL" } {
    lappend problems "pin $name missing"
    continue
  }
  if { [$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType] } {
    lappend problems "pin $name is [$mterm getSigType] [$mterm getIoType], [$bterm getSigType] [$bterm getIoType] in the layout"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_key $box]
    }
  }
  set layout {}
  if { [$bterm getSigType] in {POWER GROUND} } {
    incr supplies
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] eq $supply_layer } {
          lappend layout [box_key $box]
        }
      }
    }
    if { [llength $layout] == 0 } {
      lappend problems "supply $name has no $::env(CHECK_SUPPLY_LAYER) straps in the layout"
    }
  } else {
    incr signals
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layout [box_key $box]
      }
    }
  }
  if { [lsort $shapes] ne [lsort $layout] } {
    lappend problems "pin $name has [llength $shapes] shapes unlike the layout's [llength $layout] (first [lindex [lsort $shapes] 0] against [lindex [lsort $layout] 0])"
  }
}
foreach mterm [$master getMTerms] {
  if { [$block findBTerm [$mterm getName]] eq "NULL" } {
    lappend problems "pin [$mterm getName] is not in the layout"
  }
}
if { $supplies == 0 } {
  lappend problems "no supply pins"
}

# obstructions, whole block on every routing layer up to the top signal layer
set covered {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set level [$layer getRoutingLevel]
  if { $level > $top_level || [$layer getNumber] > [$supply_layer getNumber] } {
    lappend problems "obstruction on [$layer getName]"
  } elseif { $level > 0 && [$box xMin] <= 0 && [$box yMin] <= 0 \
      && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy] } {
    dict set covered $level 1
  }
}
for {set level 1} {$level <= $top_level} {incr level} {
  if { ![dict exists $covered $level] } {
    lappend problems "[[$tech findRoutingLayer $level] getName] is not covered by an obstruction"
  }
}

# nothing of the block's own above the supply layer, and on it only supply pins
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr { [$mterm getSigType] in {POWER GROUND} }]
      if { $level > $supply_level || ($level == $supply_level && !$supply) } {
        lappend problems "pin [$mterm getName] has a shape on [[$box getTechLayer] getName]"
      } elseif { $supply && $level != $supply_level } {
        lappend problems "supply pin [$mterm getName] has a shape on [[$box getTechLayer] getName], not $::env(CHECK_SUPPLY_LAYER)"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if { $level > $supply_level || ($level == $supply_level && [$net getSigType] ni {POWER GROUND}) } {
        lappend problems "net [$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

foreach problem [lrange $problems 0 19] {
  puts "FAIL lef: $problem"
}
if { [llength $problems] > 0 } {
  fail "[llength $problems] problems"
}
set layers [lmap level [dict keys $covered] { [$tech findRoutingLayer $level] getName }]
puts "PASS lef: $signals signal pins as placed, $supplies supply pins on $::env(CHECK_SUPPLY_LAYER), obstructions on [join [lsort $layers] { }]"
