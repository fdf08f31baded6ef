# clock gates are inferred just ahead of flop mapping: a dfflibmap procedure comes before Yosys's own command, so the
# flow's script runs unchanged. The test enable is tied low here and moved to scan_en when the chains are stitched.
proc dfflibmap { args } {
  # Flops on tx_clk keep their enables as multiplexers. tx_clk comes from a register on core_clk, so in zero-delay
  # simulation every tx_clk flop sees the core registers' new values, while a clock gate's latch has already closed on
  # the old ones; with gates on tx_clk, the gate-level runs lost the header flit from the transmit CRC (run 010,
  # gatesim). Without them the netlist keeps the RTL's order.
  yosys dffunmap -ce-only w:tx_clk {%co:+[C]} {t:$_DFFE_*} %i
  yosys dffunmap -ce-only {*transmit.crc/t:$_DFFE_*}
  tee -o $::env(REPORTS_DIR)/synth_clockgate.txt clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 3
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
