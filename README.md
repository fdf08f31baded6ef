# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

![Layout after the clock trees, run 007](runs/007-full-pass.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the notes
for chip integration in [doc/integration.rst](doc/integration.rst), with the
outline and pin order in [doc/pin_order.rst](doc/pin_order.rst).

## Status

This design is not signed off, and no GDS has been made yet. Run 007 took the
RTL of commit `0a5251e` through synthesis with inferred clock gates, scan,
timing-driven placement, the clock trees and repair, and then stopped in
global routing, which overflowed over the SRAMs beside the switch strip
(`runs/007-full-pass.rst`). The trials of `runs/008-routing-trials.rst` found
that each 70 um pin channel carries about 300 nets for about 227 horizontal
tracks; with 110 um channels the overflow fell by about a third but did not
clear. The table gives every
target of the specification against the latest measured figure and the run
that produced it. Open items are listed in `signoff/pending`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 | `make ci` on a clean clone, `d3559f0` |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.95 | `make ci` on a clean clone, `d3559f0` |
| Bench, twelve runs | all pass, at most 40 s of simulation | 12 of 12 pass, 30.9 s of Verilator time on a loaded machine (6.6 s in a run at low load) | `make ci` on a clean clone, `d3559f0` |
| Line and branch coverage | 90% each | 96.4% and 93.1% | `make ci` on a clean clone, `d3559f0` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 23 of 30, and 20 of 20 (two proved equivalent) | `make ci` on a clean clone, `d3559f0` (open) |
| Murphi models (link, link with reset, buffer, ring) | no error | no error, nine rule switches give their counterexample | `make model`, `50a584f` |
| Synthesized logic cells | 96,000 (1.5 x the planned 64,000) | 85,911 | flow synthesis in run 007, `0a5251e` |
| Utilization at placement | 56% | 56.8% | floorplan check, clean clone of `d3559f0` |
| Setup, slow corner, placed | WNS no worse than -0.375 ns | -11.60 ns with ideal clocks; -2.41 ns after the tree and repair (-2.89 ns for the RTL of branch `rtl-timing-2`) | `runs/007-full-pass.rst`, `0a5251e`; `runs/008-routing-trials.rst` (open) |
| Hold, fast corner | no negative slack | -2.155 ns after repair, core_clk to tx_clk | `runs/007-full-pass.rst` (open) |
| Clock insertion | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns | core_clk 4.09 ns, tx_clk 9.16 ns, rx_clk0 1.46 ns, rx_clk5 1.36 ns (estimated parasitics) | `runs/007-full-pass.rst` (open) |
| Skew in each domain | 0.6 ns | rx_clk0 0.37 ns; core_clk and tx_clk not measured apart from the divider | `runs/007-full-pass.rst` |
| Scan | ten chains of near-equal length | 10 chains of 1,492 or 1,493 flops, 19 lockup latches | run 007 and the floorplan check, `d3559f0` |
| Crossings and structure | every crossing listed with its scheme | pass on the placed netlist | `signoff --only crossings,structure`, `0a5251e` |
| Constraints on the placed database | clean | `--early` passes (constrained, exceptions, sdc) | clean clone of `d3559f0` with `3d34929`'s scan port budgets |
| Static IR drop | 2% per rail | not run | |
| Hold cells, both modes | at most 8% of standard-cell area | not run on a routed database | |
| Global routing | no overflow | 8,155 overflowing edges after 15 iterations, stopped; 13,726 at iteration 5 with a 300 um strip | `runs/007-full-pass.rst`, `runs/008-routing-trials.rst` (open) |
| DRC and LVS | clean | not run (no routed layout yet) | |

Setup misses mainly on the slot table's claim paths and the bank read
addresses, and hold on core_clk to tx_clk paths, because the tx_clk tree is
about 5 ns deeper than the core tree. Routing out of the pin channels, the
tx_clk tree (its divider and clock mux belong at the `core_clk` pin), the remaining long paths in the slot table (a second RTL round is
on branch `rtl-timing-2`, not yet placed) and the full sign-off run are the
next work.

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python reference model's tests, the unit benches, the sign-off
command on the lock, the design description and the testbench
(`signoff run signoff/rtr.toml --only lock,design,bench`), the flow through
global placement with its constraint and supply checks, the early sign-off
check on the placed database, and the floorplan check. `make model` runs the
Murphi models (about six minutes, outside CI). `make signoff` rebuilds the
design from this checkout to GDS, runs the complete sign-off, the project's
own checks on the final layout (`make own_checks`) and writes the hand-off
views (`make views`, in `build/views/`).

## Tools

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, rumur (Debian) and the IHP SG13G2 PDK in
`$PDK_ROOT`. The machine's `signoff` command is the project's sign-off; only
its SIGNOFF PASS signs the design off. `.ci/run` installs pytest, the one
package that the machine image lacks.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench with twelve runs |
| `tests/` | unit benches, model tests, scan and four-state simulations, test inputs |
| `model/` | Python reference model |
| `models/` | Murphi models of the link protocol and the buffer pipeline |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | flow configuration and hook scripts |
| `scripts/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, models and integration notes |
| `runs/` | run table and records |
