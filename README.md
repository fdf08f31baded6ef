# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

<img src="runs/021-final-p13.png" alt="Final layout of pass p13 of run 021, standard cells grey, SRAMs green, routing violations red" width="320">

Final layout of pass `p13` (run 021): standard cells grey, the eight SRAMs
green, routing violations left red.

The function is given in the [specification](doc/specification.rst), the ports
and registers in the [interface](doc/interface.rst), and what chip integration
needs in the [integration notes](doc/integration.rst) with the
[outline and pin order](doc/pin_order.rst). The [release notes](doc/release.rst)
list what release 1.0 will hold and its known limitations. Runs and their
history are in [runs/](runs/README.rst).

## Targets

The block is not signed off: no run has given SIGNOFF PASS. Run 019's pass
`p10` (`make signoff` on a clean clone of `e1b0ed0`, 12 threads) reached a
final layout; sign-off passed 20 groups, among them equivalence, crossings, gate-level simulation, power, static drop and mutants; routing (820 shorts at the channel mouths), slack (setup -1.764 ns), clocks (clock slew), electrical, antenna and LVS stay open, and DRC had not ended when the run was recorded ([runs/019-parasitics-pass.rst](runs/019-parasitics-pass.rst)).
Run 020's pass `p12` (`make signoff` on a clean clone of `a847d7e` from the
global placement of pass `p11`, 12 threads) took run 019's five fixes and the
channel mouth fix of `a847d7e` through global routing without overflow (setup
-0.579 ns on global routing parasitics fitted to sign-off, no antenna net over
the ratio, the densest channel mouth at 51.4% cell area after global routing,
where pass `p11` had 85.5% after the repair at placement) and was still in detailed routing when the run was recorded, so it has
no sign-off yet ([runs/020-channel-mouths.rst](runs/020-channel-mouths.rst)).
Run 021's pass `p13` (`make signoff` on a clean clone of `f0c4188`, 8
threads) took that flow, with the slew repair after the clock gate split
(`a328c27`), to a final layout: detailed routing ended its nine iterations at
1,059 violations and the antenna round after it left 1,710, all at the west
edge of the SRAM column between y 200 and 1,400 um. Its sign-off read setup
-1.241 ns, hold misses up to 0.066 ns, 185 routing shorts, 39 LVS shorts, 9
antenna nets, 32 clock pins over the slew limit and 9 electrical pins, and
passed the other 21 groups (SIGNOFF OPEN; DRC 90 results, all at the same
place; figures in [runs/signoff.csv](runs/signoff.csv))
([runs/021-port-rules.rst](runs/021-port-rules.rst)). The RTL since then
mends nine port rules, each with a directed test, and has no final layout
yet: pass `p14b` (clean clone of `c7f7251`, 6 threads) was in detailed
routing when the run was recorded.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 | CI dry run of `de16b88` |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.95 | CI dry run of `de16b88` |
| Bench, twelve runs | all pass | 12 of 12 on the RTL (CI dry run of `de16b88`); every run passes on the final netlist (`gatesim`) | run 021, pass `p13` (`f0c4188`) |
| Line and branch coverage | 90% each | pass (`coverage`) | CI dry run of `de16b88` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 20 of 20; the survivor, port 2's `claim_refused` never reset, is listed in the [release notes](doc/release.rst) | CI dry run of `de16b88` |
| Equivalence, final netlist to RTL | proved | pass (`equiv`), compared with `scan_en` and `test_mode` at 0 | run 021, pass `p13` (`f0c4188`) |
| Synthesized cells | 93,000 | 92,962 with buffers and ties | run 010, `cba65c4` |
| Die area | at most 4,364,700 um2 | 4,364,693 um2 (1,940.64 by 2,249.10 um); judged by sign-off's `goals` at the end of `make signoff` | floorplan of `269acbe` |
| Starting utilization | 56% (the floorplan check allows 2 points) | 58.2% (1,696,876 um2 of cells at the floorplan, registers at scan size); 58.0% at `f0c4188` before the port rules were mended | CI dry run of `7fae244` (open, `check_floorplan/utilization` in `signoff/pending`) |
| SRAM pin channel keep-out | only the banks' own cells in the channels | 0 other cells; 3,615 own cells | floorplan check, CI dry run of `564bbdd` |
| Setup, routed, sign-off | no negative slack | -1.241 ns (func, slow corner; 1,076 of 35,485 endpoints, slot table `reset_q[1]` to `ev_eject`); the mended RTL (`p14b`, `c7f7251`) read -0.696 ns after global routing's repair | run 021, pass `p13` (`f0c4188`) (open) |
| Hold, routed, sign-off | no negative slack | func -0.066 ns fast, -0.016 ns typical; shift -0.044 ns fast, -0.025 ns typical (scan inputs, `fab5_rx_ack`) | run 021, pass `p13` (`f0c4188`) (open) |
| Clock insertion and skew | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns; port registers within 0.5 ns of the mean | port skew passes (`clocks`); clock slew at the typical corner up to 240.0 ps against 150 on 32 of 15,594 pins | run 021, pass `p13` (`f0c4188`) (open) |
| Slew, capacitance, fanout | within the libraries' limits | 4 slew pins (SRAM `B_ADDR`) and 5 capacitance pins (SRAM `B_DOUT`) at the slow corner, no fanout pin | run 021, pass `p13` (`f0c4188`) (open) |
| Hold cells, both modes | at most 8% of standard-cell area | 0.566% with the scan-input buffers (trial `h3`, global routing) | run 018, `e526d82` |
| Static IR drop | 2% per rail | VDD 0.13%, VSS 0.18% (`ir`) | run 021, pass `p13` (`f0c4188`) |
| Power | reported | 145.1 mW from the workload's activity (`power`) | run 021, pass `p13` (`f0c4188`) |
| Global routing | no overflow | none (Metal2 72.91% of its allowed tracks; `p14b`: 72.58%) | run 021, pass `p13` (`f0c4188`) |
| Detailed routing | no violation | 1,059 after nine iterations, 1,710 after the antenna round, all at the west edge of the SRAM column; sign-off reads 185 shorts | run 021, pass `p13` (`f0c4188`) (open) |
| Antennas | none | 9 nets over the ratio of 200 | run 021, pass `p13` (`f0c4188`) (open) |
| DRC and LVS | clean | LVS: 39 shorts at the channel mouths, among them both supplies with entry switch nets; DRC: 90 results of the kit's deck (75 M2.b, 11 M4.b, 4 M3.b) at the same place | run 021, pass `p13` (`f0c4188`) (open) |

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python tests, the unit benches, the sign-off command's lock,
design, bench, coverage and mutants groups, the flow through placement, the
floorplan check and the early sign-off check on the placed database (about
18 minutes). Among the Python tests is the reset domain check
(`scripts/check_reset_domains.py`), which fails when a register that a reset
can clear feeds a register that the reset does not clear. Among the unit
benches, `tests/unit/top/run.sh` runs directed tests of the port rules on the
project's bench (`tb/rtr_tb.sv`) at 32, 40 and 48 slots, beside the twelve
runs that sign-off's bench takes, and the fabric port bench runs once in each
order of the shared edge of `core_clk` and `tx_clk`. `make model` runs the Murphi models (about six minutes).
`make signoff` rebuilds the block from this checkout to GDS (about four hours
at 12 threads, `RTR_THREADS=12`), runs the complete sign-off with `--record`,
the project's own checks on the final layout (`make own_checks`) and writes
and checks the hand-off views (`make views`, in `build/views/`).

## Tools

The project needs the tools installed on the build machine: OpenROAD and
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with `read_slang`,
OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout with its Python module,
rumur (Debian), the IHP SG13G2 PDK in `$PDK_ROOT`, and the machine's
`signoff` command, which is the project's sign-off. Only its SIGNOFF PASS
signs the block off. `.ci/run` installs pytest, the one package that the
machine image lacks.

## Open items

Every miss stands in [`signoff/pending`](signoff/pending) with its figure and
cause; the latest sign-off figures are those of run 021's pass `p13`, whose
RTL (`f0c4188`) precedes the mended port rules.

| Item | State |
|---|---|
| Detailed routing, DRC, LVS | run 021 (`p13`, `f0c4188`): 1,059 violations after nine iterations, 1,710 after the antenna round (216 diodes, which the incremental routing does not absorb, as in run 019: 3,867 to 6,709), all at the west edge of the SRAM column between y 200 and 1,400 um where the switches meet the pin channels; sign-off reads 185 shorts, LVS 39 shorts and 90 DRC results |
| Setup and hold (`rtr:slack`) | run 021 (`p13`): setup -1.241 ns at sign-off (slot table, `reset_q[1]` to `ev_eject`, 1,076 endpoints), -0.354 ns in the flow's view after global routing; hold misses of up to 0.066 ns on scan inputs and `fab5_rx_ack`. The mended RTL (`p14b`) read -0.472 ns after the repair at placement and -0.696 ns after global routing's repair; no ECO stage runs while routing leaves violations |
| Clocks, electrical, antenna | run 021 (`p13`): clock slew up to 240.0 ps at the typical corner on 32 of 15,594 clock pins (run 019: 3,108), 4 slew and 5 capacitance pins at SRAM address and data pins (run 019: 32 electrical pins), 9 antenna nets after the round on the detailed routes |
| Own checks `hold_typical`, `clock_tree`, `scan_links` | these read the views' parasitics, which until `f0a5869` came from the kit's per-corner extraction rules with about three times sign-off's capacitance (run 022). With the views extracted as sign-off extracts, on run 021's `p13` (by hand): typical hold -0.016 ns in func and -0.025 ns in shift, as sign-off reads; `core_clk` insertion 3.353 ns and skew 0.732 ns against 2.7 and 0.6 ns (tx_clk 2.667 ns, rx_clk up to 1.127 ns); scan links pass at the slow and typical corners and miss hold by 0.025 ns on 2 links at the fast corner. All three stay in `signoff/pending` |
| Hand-off views and release 1.0 | the views are written by `make views` from the final layout; release 1.0 waits on SIGNOFF PASS and is not made |
| Floorplan keep-out on the final layout | run 021's `p13`: 33 wire buffers (`wire59640` and others) in pin channels they do not serve, put there after placement; the placed database passes (CI), so the item cannot stand in `signoff/pending`, whose key CI's check shares |
| Reset crossings inside a fabric port | the registers that a port keeps through its reset take the slice's state in their next-state terms, so the slice's asynchronous clear, which follows the core edge at which `reset_request_n` falls, reaches them inside that cycle. The outputs to the buffer are forced idle from that edge (`idle_next`), the other kept registers are not, and sign-off's timing does not follow clear arcs. `scripts/check_reset_domains.py` allows these paths by name ("port registers", 342 source registers) and holds the rule on every register outside the ports |
| Port behaviour found while mending the port rules, not changed | a bad copy of word 0 alone is answered with the sequence bit read from bit 31 of its CRC word, so the sender can wait for `WDOG_ANSWER` with the slot held, and the timeout counts towards the four in a row that mark a link faulty; `rtr_link_tx`'s `out_word_ready` is gated by `flush_next` only, so the buffer can see a ready from a transmit half already in reset in the first two cycles of a port reset; a requester port's WAIT state reads the reset value of its `arb` synchronizer as the owner's did, with no effect found because of the quiet time and no test; `rtr_route_unit`'s word hold register (`hold_word`, `held_valid`) can never be loaded, since a staged word 0 and flit 0 never coincide (sign-off's mutant check proved its stuck-at-0 mutant equivalent); a disable shorter than one tx cycle could escape `rtr_link_tx`'s abort while the buffer ends the read (a `PORT_CTRL` write cannot make one); the back-off after a NACK is 16 to 32 core cycles, aligned to a shared 16-cycle tick, where the specification says 16 |
| Reach of the directed port tests | `clock_mark_clear` guards against a second close and `WDOG_EVENT` count with a packet open, but the RTL before the mend never produced them in the bench; `route_after_core_reset` failed before the mend with normal packets only; the order of silicon at the shared `core_clk` and `tx_clk` edge is modelled in the fabric port bench only, on one owner and requester pair, since `rtr_top` divides `tx_clk` inside |
| Mutants in CI | the sign-off command's read of the RTL for mutants dropped one memory write port in one of five runs on this machine (run 014), and again in one CI dry run of run 020 (the write port of `g_fabric[1]`'s flit fifo missing, so the bench failed with no mutant on); 23 reads of the same RTL by hand, two runs of the group and the next CI dry run kept it. A CI run can fail this way |
