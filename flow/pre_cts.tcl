# Clock buffers join no fence, so the receive fences would leave the rx trees' buffers without a legal site.
# Every register is placed by now, and the fences are removed before the trees are built.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from their bank registers.
# Their clock pins leave the net here and join the leaves of those registers once the tree is built (post_cts.tcl).
set ::rtr_sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $::env(RTR_SRAM_MASTER) } {
    continue
  }
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if { [$iterm getNet] == "NULL" } {
      utl::error FLW 740 "[$inst getName]/$pin has no clock"
    }
    $iterm disconnect
    lappend ::rtr_sram_clocks [list [$inst getName] $pin]
  }
}
utl::info FLW 741 "[llength $::rtr_sram_clocks] SRAM clock pins held out of the tree"

# The tx_clk divider and its clock mux were placed in their fence at the core_clk pin (regions.tcl). The tree builder
# moves cells that drive a clock: in run 010 (commit cba65c4) it put the mux's output gate about 1,300 um from the
# pin. They are held in place here.
set pins [[$block findBTerm core_clk] getBPins]
if { [llength $pins] != 1 } {
  utl::error FLW 748 "core_clk has [llength $pins] pins, one expected"
}
set box [[lindex $pins 0] getBBox]
set held 0
foreach inst [$block getInsts] {
  if { ![string match u_tx_divider/* [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { (abs($x - [$box xMin]) + abs($y - [$box yMin])) / double([$block getDbUnitsPerMicron]) }]
  if { $distance > 60.0 } {
    utl::error FLW 753 "[$inst getName] stands [format %.0f $distance] um from the core_clk pin"
  }
  $inst setPlacementStatus FIRM
  incr held
}
if { $held == 0 } {
  utl::error FLW 749 "no u_tx_divider cells found"
}
utl::info FLW 752 "$held tx_clk divider cells held at the core_clk pin"
