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
