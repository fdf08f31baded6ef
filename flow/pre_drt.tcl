# antenna rounds after detailed routing
# The platform's rounds call repair_antennas without a ratio margin, and on pass p24 the own check antenna_gds (the
# kit's deck, stricter) still found two gates at 200.4 and 200.5 against 200 that check_antennas passed (run 028).
# The rounds here repair with a margin of 5%; check_antennas still decides whether another round runs.
if { [info commands ::rtr_repair_antennas] eq "" } {
  rename ::repair_antennas ::rtr_repair_antennas
  proc ::repair_antennas { args } {
    if { "-ratio_margin" ni $args } {
      lappend args -ratio_margin 5
    }
    return [::rtr_repair_antennas {*}$args]
  }
}
