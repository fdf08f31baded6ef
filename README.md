# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

![Placed layout, run 006](runs/006-placement.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

This design is not signed off. It has been taken through global placement
and repair_design only: no clock tree, scan stitching, routing or GDS has been
made yet, and the sign-off command has been run on its function checks and
on the placed database's constraints (`--early`) alone. The table gives every
target of the specification against the latest measured figure and the run
that produced it. Open items are listed in `signoff/pending`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 | bench `+test=workload`, `2985040` |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.51 | bench `+test=latency`, `2985040` |
| Bench, twelve runs | all pass | 12 of 12 pass | `make ci` on a clean clone, `2985040` |
| Line and branch coverage | 90% each | 95.8% and 93.0% | `make ci` on a clean clone, `2985040` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 21 of 30, and 18 of 20 | `make ci` on a clean clone, `2985040` (open, `runs/003-mutants.rst`) |
| Murphi models (link, link with reset, buffer, ring) | no error | no error, nine rule switches give their counterexample | `make model`, `50a584f` |
| Synthesized logic cells | 96,000 (1.5 x the planned 64,000) | 100,277 at `6574b18` | `runs/005-area-study.rst` (open) |
| Utilization at the floorplan | 56% | 57.5% with every register counted as a scan flop | `runs/006-placement.rst`, `2985040` |
| Setup, slow corner, both modes | no negative slack | -16.29 ns (func) and -2.73 ns (shift) at placement, ideal clocks | `runs/006-placement.rst`, `2985040` (open) |
| Hold, fast corner, both modes | no negative slack | not run (no clock tree yet) | |
| Hold, typical corner (own script) | no negative slack | not run | |
| Hold cells, both modes | at most 8% of standard-cell area | not run | |
| Clock insertion | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns | not run | |
| Skew in each domain | 0.6 ns | not run | |
| Static IR drop | 2% per rail | not run | |
| Scan | ten chains of near-equal length | hooks written, not yet in the flow; 10 chains of 1,480 to 1,485 flops on a trial copy | |
| DRC and LVS | clean | not run | |

The RTL is about twice the cell area that the plan estimated, so the outline
is 1.5 times the planned one, and setup at placement misses by far, because
the buffer's logic spreads among the ports under wirelength-driven placement
and its paths cross the die. Timing-driven placement, registers on every path
between the buffer and the ports, and clock gates inferred in synthesis
(`runs/005-area-study.rst`) are the next work.

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python reference model's tests, the unit benches, the sign-off
command on the lock, the design description and the testbench
(`signoff run signoff/rtr.toml --only lock,design,bench`), the flow through
global placement with its constraint and supply checks, the early sign-off
check on the placed database, and the floorplan check. `make model` runs the
Murphi models (about six minutes, outside CI). `make signoff` rebuilds the
design from this checkout and runs the complete sign-off.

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
