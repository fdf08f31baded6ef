# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

![Layout after the clock trees, run 009](runs/009-first-gds.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the notes
for chip integration in [doc/integration.rst](doc/integration.rst), with the
outline and pin order in [doc/pin_order.rst](doc/pin_order.rst).

## Status

This design is not signed off, and no GDS has been made yet. In run 009
(`runs/009-first-gds.rst`), `make signoff` on a clean clone of commit
`269acbe` took the RTL of commit `0a5251e` through synthesis, scan,
placement, the clock trees and repair, and global routing converged for the
first time, with 110 um pin channels and lower routing adjustments. Detailed
routing was stopped with 45,050 violations after two iterations, 90% of them
on Metal2, and variant `r2` reroutes the same database with more of Metal2
held back in global routing. There is no detailed route, GDS or full sign-off
report yet. The table gives every target of the specification against the
latest measured figure and the run that produced it. Open items are listed in
`signoff/pending`.

RTL freeze: the RTL of commit `0a5251e` is frozen. The outline (die and core)
and the pin order are in [doc/pin_order.rst](doc/pin_order.rst), generated
from the floorplan of commit `269acbe`. Later RTL changes need a reason from a
report, a review or a failing test. The setup misses below will need such
changes, in the slot table's claim checks first.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 | `make ci` on a clean clone, `eb0038d` |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.95 | `make ci` on a clean clone, `eb0038d` |
| Bench, twelve runs | all pass, at most 40 s of simulation | 12 of 12 pass; 34.5 s of Verilator time in a dry run of `make ci` beside a detailed route, 40.1 s in one beside a detailed route and a flow | `make ci` on a clean clone, `eb0038d` and `d5fa6b9` (close to the limit under load) |
| Line and branch coverage | 90% each | 96.4% and 93.1% | `make ci` on a clean clone, `eb0038d` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 26 of 30, and 20 of 20 | `make ci` on a clean clone, `eb0038d` |
| Murphi models (link, link with reset, buffer, ring) | no error | no error, nine rule switches give their counterexample | `make model`, `50a584f` |
| Synthesized logic cells | 96,000 (1.5 x the planned 64,000) | 85,911 | flow synthesis in run 007, `0a5251e` |
| Utilization at placement | 56% | 56.8% | floorplan check, `make ci` on a clean clone, `eb0038d` |
| Setup, slow corner, placed | WNS no worse than -0.375 ns | -11.44 ns with ideal clocks before any timing repair (`make ci`, `eb0038d`); -3.75 ns after a trial repair at placement; -4.13 ns after the tree and repair | `runs/009-first-gds.rst`, `269acbe` (open) |
| Hold, fast corner | no negative slack | -2.60 ns after repair, core_clk to tx_clk | `runs/009-first-gds.rst`, `269acbe` (open) |
| Clock insertion | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns | core_clk 4.09 ns, tx_clk 9.16 ns, rx_clk0 1.46 ns, rx_clk5 1.36 ns (estimated parasitics) | `runs/007-full-pass.rst` (open) |
| Skew in each domain | 0.6 ns | rx_clk0 0.37 ns; core_clk and tx_clk not measured apart from the divider | `runs/007-full-pass.rst` |
| Scan | ten chains of near-equal length | 10 chains of 1,492 or 1,493 flops; every scan enable on `scan_en` through buffers | floorplan check, `make ci` on a clean clone, `eb0038d` |
| Crossings and structure | every crossing listed with its scheme | pass on the placed netlist | `signoff --only crossings,structure`, `0a5251e` |
| Constraints on the placed database | clean | `--early` passes (constrained, exceptions, sdc) | `make ci` on a clean clone, `eb0038d` |
| Static IR drop | 2% per rail | not run | |
| Hold cells, both modes | at most 8% of standard-cell area | not run on a routed database | |
| Global routing | no overflow | no overflow after 9 iterations (`269acbe`) and after 14 with Metal2 held back more (`r2`) | `runs/009-first-gds.rst` |
| DRC and LVS | clean | not run; detailed routing stopped at 45,050 violations after two iterations, and `r2` had 21,030 after two | `runs/009-first-gds.rst` (open) |

Setup misses mainly on the slot table's claim checks and the bank read
addresses, and hold on core_clk to tx_clk paths, because the tx_clk tree is
several nanoseconds deeper than the core tree. A trial in run 009 moved the
divider and its clock mux to the `core_clk` pin and took the tx_clk source
latency from 3.4 to 2.4 ns, but the mux's gate still drives the long wire to
the tree. Next are the detailed route of `r2`, the full sign-off run, the
tx_clk tree, timing repair at placement and the claim checks.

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
