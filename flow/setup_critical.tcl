# Nets whose driver lies on a path within RTR_SETUP_CRITICAL_MARGIN of setup at the slow corner, one name a line.
# The hold sessions of the other corners cannot see the slow corner's setup (flow/hold_corner.tcl), so they leave
# these nets alone.
proc rtr_write_setup_critical { file } {
  set margin $::env(RTR_SETUP_CRITICAL_MARGIN)
  sta::worst_slack_cmd max
  set out [open $file w]
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set slack [get_property $pin slack_max]
      if { $slack ne "INF" && $slack < $margin } {
        puts $out [$net getName]
        incr count
      }
      break
    }
  }
  close $out
  utl::info FLW 781 "$count nets within $margin ns of setup written to [file tail $file]"
}
