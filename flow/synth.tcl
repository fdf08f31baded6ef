# clock gates are inferred just ahead of flop mapping: a dfflibmap procedure comes before Yosys's own command, so the
# flow's script runs unchanged. The test enable is tied low here and moved to scan_en when the chains are stitched.
proc dfflibmap { args } {
  tee -o $::env(REPORTS_DIR)/synth_clockgate.txt clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
