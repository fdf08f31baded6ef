# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

![Routing congestion and detailed routing markers of the first routed layout, run 010](runs/010-first-signoff.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the notes
for chip integration in [doc/integration.rst](doc/integration.rst), with the
outline and pin order in [doc/pin_order.rst](doc/pin_order.rst).

## Status

This design is not signed off. In run 010 (`runs/010-first-signoff.rst`),
`make signoff` on a clean clone of commit `cba65c4` took the RTL of commit
`0a5251e` from synthesis to a GDS for the first time, ran the complete
sign-off command in both modes (`func` and `shift`), the project's own checks
and the hand-off views. The verdict is SIGNOFF FAIL: the routed design misses
setup by 14.9 ns and hold by 2.4 ns in the functional mode and 6.4 ns in
shift, detailed routing stopped with 1,977
violations, the gate-level simulations fail, and the power and drop checks
cannot run on them. Every failing check is listed in `signoff/pending` with
its figures; the table below gives each target against the latest measured
figure and the run and commit that produced it.

The design is one flat level, `rtr`, so sign-off's own timing is the flat
timing of the block; there is no hierarchical model to compare it with.

After run 010, the flow changed in four ways, each tried on a database of
the same pass (variants `div`, `stitch` and `slew` in the run's record) but
not yet carried from a clean checkout to sign-off:

- the tx_clk divider is fenced at the `core_clk` pin from the floorplan on
  and held through the tree (`f127746`): tx_clk arrival 3.61 ns at most
  instead of 5.54 ns, and hold after the tree -0.71 ns instead of -3.11 ns;
- the scan stitcher rebalances chains after it moves synchroniser first
  stages (`230c9f8`);
- the flow holds slews to 0.75 ns and runs `repair_design` again at placement
  (`7c30e1f`): placed setup TNS -2,401 ns instead of -6,035 ns, and after
  the tree setup -2.28 ns and hold +0.06 ns (with 843 hold cells against 744);
- detailed routing may run nine iterations instead of four (`5bf21f8`),
  since its fourth took the violations from 19,844 to 960.

Run 011 (`runs/011-placed-timing.rst`) changed the RTL of the paths that
failed at placement, which ran 2.5 to 4.4 mm of wire in one cycle: the bank
interface, the slot table's claim stages, the allocator's offer and the
fabric ports' outputs to the buffer, each with the cycle behaviour at the
unit's ports kept (the buffer sees a port reset one core cycle later). The
floorplan now fences the allocator at half the column's height. Placed setup
at the slow corner went from -3.23 ns (TNS -2,343 ns) to -0.80 ns (TNS
-87 ns), still 0.42 ns short of the limit, on the allocator's registers and
the slot table's read count. The same run found and cured the gate-level
fault (clock gates on tx_clk flops, see the table), fixed the sign-off
`exceptions` failure and two of the project's own checks, and keeps clock
gates from cloning in the tree step. Global routing of this flow's placements
overflows in the SRAM column (4,913 without the fence, 8,332 with it), where
run 010 routed cleanly; that and the routed figures are the next work.

RTL freeze: the RTL of commit `0a5251e` is frozen. The outline (die and core)
and the pin order are in [doc/pin_order.rst](doc/pin_order.rst), generated
from the floorplan of commit `269acbe`. Later RTL changes need a reason from a
report, a review or a failing test; those of run 011 have run 010's and their
own placed timing reports as their reason, and change no port of `rtr_top`.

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
| Setup, slow corner, placed | WNS no worse than -0.375 ns | -0.123 ns, TNS -0.2 ns (ideal clocks, estimated parasitics, after detailed placement); -0.80 ns in run 011 before the fences were lifted, -3.23 ns before the RTL round | run 012, release pass (clean clone of `7e94228`, RTL of `c1e7fa6`) |
| Setup, routed, sign-off | no negative slack | -14.93 ns slow, -5.25 ns typical, -0.20 ns fast | run 010, `cba65c4` (open) |
| Hold, routed, sign-off | no negative slack | -2.39 ns slow, -1.17 ns typical, -0.86 ns fast (func); -6.42 ns slow (shift) | run 010, `cba65c4` (open) |
| Clock insertion | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns | sign-off's mean arrivals at the slow corner: core_clk 3.34 ns, tx_clk 6.22 ns, rx_clk 1.27 to 1.37 ns; the own check reads core_clk 10.15 ns, tx_clk 15.99 ns and rx_clk up to 2.27 ns at the latest register, on a view SPEF that lacks 73 nets | own check, run 010, `cba65c4` (open) |
| Skew in each domain | 0.6 ns | own check: core_clk 5.54 ns, tx_clk 1.37 ns, each rx_clk within 0.6 ns; sign-off: port registers up to 1.02 ns from the mean arrival (limit 0.5) | own check, run 010, `cba65c4` (open) |
| Hold cells, both modes | at most 8% of standard-cell area | 0.527% (670 cells) | own check of `1b700cc` on run 010's final database |
| Scan | ten chains of near-equal length | 10 chains of 1,557 or 1,558 flops at placement (15,577 scan flops); all ten chains traced on run 010's final layout; every scan enable on `scan_en` through buffers | floorplan check, CI dry run of the RTL of `c1e7fa6`; check of `1b700cc` on run 010's final database |
| Scan shift simulation, final netlist | every chain shifts | all ten chains shift on the final netlist | own check, run 010, `cba65c4` |
| Crossings and structure | every crossing listed with its scheme | pass on the final netlist | run 010, `cba65c4` |
| Constraints | clean | `sdc` passes; `exceptions` (3 of 3) and `constrained` (19 of 19) pass with the SDC of `dd1a399` | run 010, `cba65c4`; `signoff run --only exceptions,constrained` on run 010's final layout (run 011) |
| Static IR drop | 2% per rail | not computed: the workload fails on the final netlist | run 010, `cba65c4` (open) |
| Global routing | no overflow | none (Metal2 68.6%, Metal3 53.6%, Metal4 37.1%, Metal5 18.8% used) | run 012, release pass at `a1f55c9` |
| Detailed routing | no violation | 2,292 after nine iterations (1,547 shorts, 744 spacing; 1,377 on Metal2; 2,083 in the switch strip); run 010: 1,977 | run 012, release pass at `a1f55c9` (open) |
| DRC and LVS | clean | DRC: 133 violations, 112 of them Metal2 spacing; LVS: 46 shorts | run 010, `cba65c4` (open) |
| Antennas | none | `antenna` passes | run 010, `cba65c4` |

Run 012 (`runs/012-placement-legalization.rst`) found that the last 0.4 ns
at placement came from the flow, not the RTL: the repair's buffers joined no
fence, so detailed placement moved 2,315 of them more than 50 um out of the
allocator, switch and receive fences. The flow now lifts every fence before
the repair at placement (`488d02f`), places the cells of the one pin-to-pin
path (`loc_in_prio` to `loc_in_ready`, 0.85 ns by the specification) beside
their pins, moves cells that a repair leaves on an SRAM to the side of their
nets (`9d9119c`), removes the setup repair's strings of `rebuffer` cells and
repairs again (`584a8d7`), runs its OpenROAD sessions with the slow corner
only and repairs hold at the fast corner in a session of its own
(`0db1515`, since with both corners loaded `tx_clk` took the slow latency at
the fast corner and the tree's repair put needless delay chains on core to
`tx_clk` paths), and keeps no global routing capacity back on Metal4 and
Metal5 and 0.2 on Metal3 (`7e94228`, `a1f55c9`). A release pass
(`make signoff` on a clean clone) placed the design with setup at -0.123 ns
(TNS -0.2 ns) at the slow corner, within the specification's -0.375 ns, and
routed it globally without overflow; on global routing parasitics setup was
-1.80 ns (TNS -476 ns). With the repair after global routing turned on and
the scan paths from lockup latches bounded in the functional SDC
(`a1f1783`), the same tree reads -0.80 ns (TNS -63 ns), mostly in the slot
table (trial `g1`). The routed figures of run 010 were far worse
than the estimates after the tree because no repair ran after global routing
and the reset and fanout nets carried slews of up to 8.8 ns there; detailed
routing left its violations mostly on Metal2 in the switch strip at the SRAM
channel mouths. Detailed routing of the release pass ended its nine iterations with 2,292
violations, 2,083 of them in the switch strip at the channel mouths (mostly
Metal2 shorts), and the pass was stopped in the antenna rounds that follow,
so this flow has no final layout or sign-off yet. Next are routing in the
switch strip, setup after global routing (the slot table's claim registers
and clock gate enables) and the complete sign-off of this flow.

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python reference model's tests, the unit benches, the sign-off
command on the lock, the design description, the testbench, coverage and
mutants (`signoff run signoff/rtr.toml --only lock,design,bench,coverage,mutants`),
which prints the bench figures, the flow through
global placement with its constraint and supply checks, the early sign-off
check on the placed database, and the floorplan check. `make model` runs the
Murphi models (about six minutes, outside CI). `make signoff` rebuilds the
design from this checkout to GDS, runs the complete sign-off, the project's
own checks on the final layout (`make own_checks`) and writes the hand-off
views (`make views`, in `build/views/`). The goals (the bench figures and the
die area) are judged there, since a run without a layout measures no die area. It writes sign-off's figures to
`runs/signoff.csv` (`--record`), which is committed with the run's record;
run 010 came before that, so the file does not exist yet.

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
