# outputs of the reset synchronizers and copies
set reset_nets {}
foreach inst [get_cells -hierarchical *] {
  if { [regexp {(_rst_copy|_reset_sync)/} [get_full_name $inst]] } {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $pin]
      if { $net ne "" } {
        lappend reset_nets $net
      }
    }
  }
}
