# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

![Pass p4 of run 016 after global routing, standard cells grey and the eight SRAMs green](runs/016-global-routing.png)

The picture is the latest that a run has recorded, pass `p4` of run 016
after global routing. No final layout of the current flow exists yet.

The function is given in the [specification](doc/specification.rst), the ports
and registers in the [interface](doc/interface.rst), and what chip integration
needs in the [integration notes](doc/integration.rst) with the
[outline and pin order](doc/pin_order.rst). The [release notes](doc/release.rst)
list what release 1.0 holds and its known limitations. Runs and their history
are in [runs/](runs/README.rst).

## Targets

The design is not signed off, because no run has given SIGNOFF PASS. Run
017's pass reached a final layout of the current flow with 10,599 routing
violations, and its sign-off had not ended when recorded
([runs/017-closure-pass.rst](runs/017-closure-pass.rst)).

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 (160.33 in a gate-level model with the trees' silicon order, run 011) | CI dry run of the RTL of `c1e7fa6` |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.95 (up to 22.85 in the silicon-order model) | CI dry run of the RTL of `c1e7fa6` |
| Bench, twelve runs | all pass, at most 40 s of simulation | 12 of 12 pass | CI dry run of the RTL and bench of `c1e7fa6` (run 011) |
| Line and branch coverage | 90% each | 96.4% and 93.0% | CI dry run of the RTL of `c1e7fa6` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30, and 20 of 20. The survivor, port 2's `claim_refused` never reset, is cleared by the port's flush at the first core clock edge after every reset, before any output can read it; a stronger mutant that keeps the flag through the whole reset passed all twelve runs. This is reasoned from the RTL, not proved | `signoff run --only lock,design,bench,coverage,mutants,goals` on the bench of `d425029` (run 012) |
| Gate-level simulation, synthesised and final netlist | every run passes from random and all-ones starts | synthesised netlist: 12 of 12 runs pass with the tx_clk flops left ungated (`845fc1c`); final netlist not simulated since (open, `signoff/pending`) | run 011, variant `cg`; run 010 for the final netlist |
| Equivalence, final netlist to synthesis and RTL | proved | pass, with `scan_en` and `test_mode` at 0; 106 of 47,631 compare points by 20,000 random cycles | run 010, `cba65c4` |
| Murphi models (link, link with reset, buffer, ring) | no error | no error, nine rule switches give their counterexample | `make model`, `50a584f` |
| Synthesized cells | 93,000, the synthesized count at 32 slots (the plan's 64,000 was about three times too small) | 92,962 with buffers and ties (85,903 logic cells) | run 010, `cba65c4` |
| Die area | at most 4,364,700 um2 (outline of the RTL freeze) | 1,940.64 by 2,249.10 um, 4,364,693 um2 in the floorplan; judged by sign-off's `goals` on the final layout in `make signoff` | floorplan of `269acbe` |
| Utilization at placement | 56% | 58.0%, at the edge of the check's two points | floorplan check, CI dry run of the RTL of `c1e7fa6` |
| SRAM pin channel keep-out | only the banks' own cells in the channels | 0 other cells; 3,587 own cells (3,257 bank cells, 330 buffers whose loads are all their bank's cells or SRAMs) on the resized database; 1,942 other cells in run 012 | floorplan check, run 014, pass `p1` |
| Setup, slow corner, placed | WNS no worse than -0.375 ns | -0.15 ns, TNS -0.46 ns after the repair at placement (the flow's view), the placement of the flow on main; with one site of cell padding, now off by default, -0.03 ns (run 016, pass `p4`, `885af09`) | run 015, pass `p3` (clean clone of `c10e9d6`) |
| Setup, routed, sign-off | no negative slack | -14.93 ns slow, -5.25 ns typical, -0.20 ns fast | run 010, `cba65c4` (open) |
| Hold, routed, sign-off | no negative slack | -2.39 ns slow, -1.17 ns typical, -0.86 ns fast (func); -6.42 ns slow (shift) | run 010, `cba65c4` (open) |
| Clock insertion | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns | run 017, trial `c2` (flow of `c6bf9b1`) after the tree step on pass `p6`'s placement: core_clk 2.484 ns, tx_clk 2.623 ns, rx_clk up to 1.100 ns, SRAM clock pins 2.356 ns; earlier: own check after the tree step, its repair and fast hold, placement estimate: core_clk 2.748 ns, tx_clk 2.774 ns, rx_clk up to 1.245 ns, SRAM clock pins 2.459 ns (run 015: 3.267, 3.058, 1.198 and 3.183 ns); on run 010's final layout core_clk 10.15 ns and tx_clk 15.99 ns | run 016, pass `p4`, tree of `1a67c65` (open) |
| Skew in each domain | 0.6 ns | run 017, trial `c2`: core_clk 0.442 ns; earlier: own check after the tree step: core_clk 0.771 ns, tx_clk 0.515 ns, rx_clk up to 0.174 ns; sign-off's port register check not yet run on this tree | run 016, pass `p4`, tree of `1a67c65` (open) |
| Hold cells, both modes | at most 8% of standard-cell area | 0.527% (670 cells) | own check of `1b700cc` on run 010's final database |
| Scan | ten chains of near-equal length | 10 chains of 1,557 or 1,558 flops at placement (15,577 scan flops); all ten chains traced on run 010's final layout; every scan enable on `scan_en` through buffers | floorplan check, CI dry run of the RTL of `c1e7fa6`; check of `1b700cc` on run 010's final database |
| Scan shift simulation, final netlist | every chain shifts | all ten chains shift on the final netlist | own check, run 010, `cba65c4` |
| Crossings and structure | every crossing listed with its scheme | pass on the final netlist | run 010, `cba65c4` |
| Constraints | clean | `sdc` passes; `exceptions` (3 of 3) and `constrained` (19 of 19) pass with the SDC of `dd1a399` | run 010, `cba65c4`; `signoff run --only exceptions,constrained` on run 010's final layout (run 011) |
| Static IR drop | 2% per rail | estimate after the tree with the Metal5 straps, uniform activity of 0.1, fed at the TopMetal2 crossings: VDD 0.39%, VSS 1.08%; sign-off's `ir` not yet run (no workload activity on a final netlist) | run 014, pass `p1`, `scripts/ir_estimate.tcl` (open) |
| Global routing | no overflow | none (Metal2 74.5% of the 35% of its tracks that global routing may use, Metal3 55.3%, Metal4 43.8%, Metal5 21.2%) | run 016, pass `p4` |
| Detailed routing | no violation | run 017, pass `p6`: 5,259 after nine iterations, 10,599 after the antenna round (final layout); earlier: run 015: 3,019 after nine iterations, before the antenna rounds, nearly all within 60 um west of the SRAM column at the pin channel mouths; run 016: 32,134 after iteration 5 of 0 to 8 (run 015: 4,944 there), in the body of the entry switch at x 1,100 to 1,220 um and y 250 to 950 um, pass not ended when recorded; run 012: 2,292, run 010: 1,977 | run 015, pass `p3`; run 016, pass `p4` (open) |
| DRC and LVS | clean | DRC: 133 violations, 112 of them Metal2 spacing; LVS: 46 shorts | run 010, `cba65c4` (open) |
| Antennas | none | `antenna` passes | run 010, `cba65c4` |

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python tests (the reference model and the view check), the unit
benches, the sign-off command on the lock, the design description, the
testbench, coverage and mutants, the flow through global placement with its
constraint and supply checks, the early sign-off check on the placed database
and the floorplan check. `make model` runs the Murphi models (about six
minutes, outside CI). `make signoff` rebuilds the design from this checkout
to GDS, runs the complete sign-off, the project's own checks on the final
layout (`make own_checks`) and writes and checks the hand-off views
(`make views`, in `build/views/`). The goals (the bench figures and the die
area) are judged there.

## Tools

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with `read_slang`,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module,
rumur (Debian), the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
signs the design off. `.ci/run` installs pytest, the one package that the
machine image lacks.

## Open items

Every miss stands in `signoff/pending` with its figure and cause.

| Item | State |
|---|---|
| Timing (`rtr:slack`) | run 010: setup -14.93 ns, hold -2.39 ns in func and -6.42 ns in shift at the slow corner |
| Slew and capacitance (`rtr:electrical`) | run 010: 2,956 pins over the slew limit, 554 over the capacitance limit |
| Clocks (`rtr:clocks`, `clock_tree`) | run 016, after the tree step: core_clk 2.748 ns and tx_clk 2.774 ns against 2.7, core_clk skew 0.771 ns against 0.6, the skew's ends on leaves that the tree step delayed by a fixed delay cell; run 010: port registers up to 1.02 ns from the mean arrival |
| Gate-level simulation (`rtr:gatesim`) | cured in synthesis (run 011), final netlist not simulated since |
| Power and static drop (`rtr:power`, `rtr:ir`) | not computed, since the workload failed on run 010's final netlist |
| Detailed routing, DRC, LVS (`rtr:routing`, `rtr:drc`, `rtr:lvs`) | run 015: 3,019 routing violations at the pin channel mouths, where placement packed the switch strip's east edge to full rows; five placement trials to keep the mouths clear (run 015, m1 to m5); only m5, fill cells held there through placement, left them clear, and it has not been through detailed routing; run 016: with one site of cell padding the router converged far more slowly (32,134 after iteration 5, against 4,944), the violations filling the entry switch's body in front of the lower SRAMs, where global routing saw no overflow, so the padding is off again by default; run 010: 133 DRC violations and 46 shorts |
| Typical-corner hold (`hold_typical`) | run 010: the check stopped on 73 nets missing from the view SPEF |
| Sign-off record (`rtr:record`) | `runs/signoff.csv` has no figures until a `make signoff` with `--record` |
| Hand-off views | the view check and its boundary timing comparison have run only on the test cases, not on a final layout |
| ECO stage | `flow/eco.tcl` repairs setup and hold on the detailed routes, one corner a session; it runs with `RTR_ECO_ENABLE=1` only and has not yet run on this design |
| Mutants in CI | the sign-off command's read of the RTL for mutants dropped one memory write port in one of five runs on this machine (run 014), and its no-mutant run then fails; a CI run can fail this way |
