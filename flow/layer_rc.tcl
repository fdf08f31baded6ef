# Wire and via parasitics of the flow's estimates (placement, tree, global routing, hold and ECO sessions), fitted to
# sign-off's extraction of this design (OpenRCX with the kit's IHP_rcx_patterns.rules, and sign-off's cut
# resistances: 20 ohm on Via1 to Via4, 4 on TopVia1, 2.2 on TopVia2). The platform's file comes from a correlation on
# small designs and put Metal5 at 0.086 fF/um, where the extraction of run 018's pass p9 reads about 0.19.
#
# Capacitance: the median capacitance per micron of the nets with at least 100 um of wire of which 80% or more lies on
# one layer, from pass p9's final layout and its sign-off SPEF at the typical corner: Metal2 0.163 (150 nets), Metal3
# 0.198 (1,207), Metal4 0.211 (1,452), Metal5 0.192 fF/um (418); the platform's file: 0.169, 0.183, 0.166 and 0.086. Resistance: a least-squares fit of each net's total resistance on
# its length per layer and its cut count over 60,440 nets gave 0.44 ohm/um on every layer from Metal2 to Metal5.
# The estimates before global routing take the length-weighted mean capacitance of the four layers (0.195 fF/um)
# and keep the platform's resistances (2.07 and 2.49 ohm/um), which stand near the fitted layer resistance with the
# cuts added: p9's nets have 0.097 cuts a micron, 1.94 ohm/um at 20 ohm a cut, 2.38 ohm/um in all.
#
# Judged on pass p9's global routing database, routed again and timed at the slow corner against the same endpoints
# on the sign-off SPEF (3,450 endpoints with under 1 ns of slack in either): with the platform's file the estimate
# read slack 0.526 ns more optimistic at the median (correlation 0.71, WNS -0.45 ns, TNS -11.9 ns, 161 failing
# endpoints), with this file 0.067 ns (correlation 0.83, WNS -1.10 ns, TNS -464 ns, 1,481 failing), against sign-off's
# -1.65 ns, -667 ns and 1,638 failing (run 019). Scripts run by hand, not in the repository.
# Sign-off scales the capacitance of its one extraction by corner (the C_UNIT of its SPEFs in run 021's pass p13:
# 1.12 slow, 1.00 typical, 0.88 fast; flow/signoff.mk extracts the views the same way), and the fit above is that of
# the typical corner. RTR_WIRE_CORNER names the corner of the session: slow in the flow's own sessions
# (flow/config.mk), fast or typ in the hold sessions (flow/hold_corner.tcl) and each ECO session's corner. On pass
# p13's global routing database at the slow corner, the estimate read WNS -0.72 ns and TNS -82.8 ns with the typical
# capacitance and -1.23 ns and -525.4 ns with it scaled by 1.12, where sign-off on p13's final layout read -1.241 ns on
# the same endpoint (slot_table/ev_eject); one session by hand, not in the repository.
set rtr_wire_scale { slow 1.12 typ 1.00 fast 0.88 }
if { ![info exists ::env(RTR_WIRE_CORNER)] || ![dict exists $rtr_wire_scale $::env(RTR_WIRE_CORNER)] } {
  error "flow/layer_rc.tcl: RTR_WIRE_CORNER is not slow, typ or fast"
}
set rtr_cap [dict get $rtr_wire_scale $::env(RTR_WIRE_CORNER)]
foreach {rtr_layer rtr_layer_cap} { Metal2 0.163E-03 Metal3 0.198E-03 Metal4 0.211E-03 Metal5 0.192E-03 } {
  set_layer_rc -layer $rtr_layer -resistance 0.44E-03 -capacitance [expr { $rtr_layer_cap * $rtr_cap }]
}
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr { 0.195E-03 * $rtr_cap }]
set_wire_rc -clock -resistance 2.48603E-03 -capacitance [expr { 0.195E-03 * $rtr_cap }]
set_layer_rc -via Via1 -resistance 20.0E-3
set_layer_rc -via Via2 -resistance 20.0E-3
set_layer_rc -via Via3 -resistance 20.0E-3
set_layer_rc -via Via4 -resistance 20.0E-3
set_layer_rc -via TopVia1 -resistance 4.0E-3
set_layer_rc -via TopVia2 -resistance 2.2E-3
