# The platform's tie repair gives every tied pin a tie cell of its own. Most of them hold the reset pins of the
# registers without a reset (the kit has no flop without one) and the SRAMs' test pins: 7,406 cells and 53,750 um2
# in pass p21, 3% of the cell area. Here the pins of one register or one macro share a tie cell, up to the kit's
# fanout limit, and the cells left without loads go. Global placement puts each shared cell among its loads.

set tie_block [ord::get_db_block]
set tie_fanout 8

# tie cells with one load pin
set tie_groups [dict create]
set tie_before 0
foreach inst [$tie_block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  incr tie_before
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength [$net getBTerms]] || [llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set load_name [string map {\\ {}} [[$load getInst] getName]]
  set parent [join [lrange [split $load_name /] 0 end-1] /]
  regexp {^[^\[$]*} [lindex [split $load_name /] end] register
  dict lappend tie_groups "$master $parent $register" [list "$load_name/[[$load getMTerm] getName]" $inst $load]
}

# share
set tie_removed 0
dict for {key members} $tie_groups {
  set members [lsort -dictionary -index 0 $members]
  for {set first 0} {$first < [llength $members]} {incr first $tie_fanout} {
    set chunk [lrange $members $first [expr {$first + $tie_fanout - 1}]]
    set kept_net [[lindex $chunk 0 2] getNet]
    foreach member [lrange $chunk 1 end] {
      lassign $member name inst load
      set net [$load getNet]
      $load disconnect
      $load connect $kept_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr tie_removed
    }
  }
}
utl::info FLW 950 "$tie_removed of $tie_before tie cells removed, their pins shared up to $tie_fanout per cell"
