# Below the top of the SRAM column, the core grid's Metal5 straps end at the last TopMetal1 strap of their net west of
# the switch strip, and their TopVia1 arrays further east are removed. The strip and the pin channels carry the
# channel nets on Metal3 and Metal5, where straps would take tracks at the channel mouths. pdngen cannot cut them there itself, since a blockage on Metal5 also stops the rails'
# stacked vias underneath.
set block [ord::get_db_block]
set strip [$block findRegion switches]
if {$strip eq "NULL"} {
  utl::error FLW 770 "switch strip region not found"
}
set strip_west [[lindex [$strip getBoundaries] 0] xMin]
set column_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(RTR_SRAM_MASTER)} {
    set column_top [expr {max($column_top, [[$inst getBBox] yMax])}]
  }
}

set trimmed {}
set vias {}
foreach net {VDD VSS} {
  set straps {}
  set stripes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal1"} {
          lappend vias $box
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [$box xMax]
      } elseif {[[$box getTechLayer] getName] eq "Metal5" && [$box getWireShapeType] eq "STRIPE"
                && [$box yMax] <= $column_top && [$box xMin] < $strip_west && [$box xMax] > $strip_west} {
        lappend stripes $box
      }
    }
  }

  set end 0
  foreach x $straps {
    if {$x <= $strip_west} {
      set end [expr {max($end, $x)}]
    }
  }

  foreach stripe $stripes {
    set box [list [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]]
    odb::dbSBox_create [$stripe getSWire] [$stripe getTechLayer] [lindex $box 0] [lindex $box 1] $end [lindex $box 3] STRIPE \
      [$stripe getDirection]
    odb::dbSBox_destroy $stripe
    lappend trimmed [lreplace $box 0 0 $end]
  }
}

# TopVia1 arrays on the removed parts
set removed 0
foreach via $vias {
  set x [expr {([$via xMin] + [$via xMax]) / 2}]
  set y [expr {([$via yMin] + [$via yMax]) / 2}]
  foreach box $trimmed {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      odb::dbSBox_destroy $via
      incr removed
      break
    }
  }
}

if {![llength $trimmed]} {
  utl::error FLW 771 "no Metal5 strap found across the switch strip"
}
utl::info FLW 772 "[llength $trimmed] Metal5 straps end west of the switch strip, $removed TopVia1 arrays removed"
