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

# The tx_clk divider and its clock mux stand next to the core_clk pin, so that the transmit tree starts at the root.
# Placement puts them near their loads: in run 009's database they stood about 2,100 um from the pin, and a trial
# that moved them to the pin took the tx_clk source latency at the slow corner from 3.4 to 2.4 ns
# (runs/009-first-gds.rst, tx_clk divider at the pin).
set pins [[$block findBTerm core_clk] getBPins]
if { [llength $pins] != 1 } {
  utl::error FLW 748 "core_clk has [llength $pins] pins, one expected"
}
set box [[lindex $pins 0] getBBox]
set die [$block getDieArea]
set core [$block getCoreArea]
set x [expr { max([$core xMin], [$box xMin] - 10000) }]
set y [expr { [$box yMin] < ([$die yMax] / 2) ? [$core yMin] + 15000 : [$core yMax] - 15000 }]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match u_tx_divider/* [$inst getName]] } {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr { $x + 6000 }]
  incr moved
}
if { $moved == 0 } {
  utl::error FLW 749 "no u_tx_divider cells found"
}
detailed_placement
utl::info FLW 752 "$moved tx_clk divider cells moved to the core_clk pin"
