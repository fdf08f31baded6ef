# The tree's nets lose their non-default rule (double spacing) before global routing. Clock branches that join the
# leaves of two pin channels cross the SRAMs upright on Metal4, the only upright layer there, between the macros'
# own Metal4 supply pins. In the global routing trials of run 009 on one tree-built database, the same layer
# adjustments gave a total overflow of 190 with every rule kept, 189 with the rule released only on nets whose pins
# span a macro, and 11 with every rule released.
set block [ord::get_db_block]
set released 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 760 "non-default rule released on $released nets"

# the floorplan step stores the layer adjustments in the database, so they are set again here from the current script
source $::env(FASTROUTE_TCL)
