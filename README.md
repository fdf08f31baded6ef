# Kazanlak-RTR

Kazanlak-RTR is the packet router of the cluster node controller: a seven-port
adaptive router for a hexagonal mesh of up to 91 nodes, with six half-duplex
16-bit fabric links, a 32-bit local port to the host and an APB register
interface. Packets of 8 to 40 words are stored whole in eight two-port SRAMs
and forwarded by virtual cut-through. The block is taken from RTL to GDS in
IHP SG13G2 at 133 MHz as one flat level, `rtr`, with top module `rtr_top`.

<img src="runs/027-route-p24.png" alt="Routed layout of pass p24 of run 027, standard cells grey, SRAMs green, routing violations red" width="320">

Routed layout of pass `p24` (run 027): standard cells grey, the eight SRAMs
green, routing violations left red.

The function is given in the [specification](doc/specification.rst), the ports
and registers in the [interface](doc/interface.rst), and what chip integration
needs in the [integration notes](doc/integration.rst) with the
[outline and pin order](doc/pin_order.rst). The [release notes](doc/release.rst)
list what release 1.0 will hold and its known limitations. Runs and their
history are in [runs/](runs/README.rst).

## Targets

The block is not signed off: no run has given SIGNOFF PASS. The latest
sign-off is that of pass `p24` (run 028,
[runs/028-signoff-p24.rst](runs/028-signoff-p24.rst)): `make signoff` on a
clean clone of `043d02a` with the flow commits up to `cca180d` taken in
before its global routing, 14 threads. It passed 21 groups. Its `antenna`
group failed only on the row that `signoff/pending` still held for it: no
net breaks an antenna rule, and the row is removed. Setup, hold, routing,
DRC, LVS, clock slew and electrical stay open, with the figures below, in
[`signoff/pending`](signoff/pending) and in
[runs/signoff.csv](runs/signoff.csv). Every routing, DRC and LVS result lies
in one box in front of the SRAMs of `g_bank[3]` and `g_bank[4]`, among the
entry switch's selectors, where detailed routing left its violations.

The RTL and the flow have changed since `p24`, and no layout of either has
been through sign-off. The sender window's last flit no longer marks an entry
that a flush has emptied (`9e56ebd`, run 030). Global routing keeps 0.1 of
Metal3 back (`3423705`); the hold sessions after global routing run once
more with the shift constraints (`74a77fa`), repair the fast corner with
more hold uncertainty than the SDC's (`9942702`) and buffer the loads of
held nets that keep their setup margin (`2273a01`); the signal nets are
routed again from scratch after the global routing stage while the clock
nets keep its routes (`ebd3719`, `fa41918`), and design and setup are
repaired on those routes (`519405d`: setup on them -0.556 ns, TNS -94.7,
where it read -1.793 ns, TNS -398.9, without that repair, and -0.993 ns after
the hold sessions; run 031); and the
antenna rounds after detailed routing repair with a 5% ratio margin
(`b22ab42`). Passes `p25` to `p28` (runs 028 to 030) were stopped, or ended
with their machine, in detailed routing. Pass `p29` (run 031), `make signoff`
on a clean clone of main from synthesis at 14 threads with `519405d` taken in
before `route_again`, was in detailed routing when this was written, so it
has no sign-off figure yet. `make signoff` runs the own checks beside
sign-off since `8d1e4c1`.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput, every port busy (`bench_cycles_per_packet`) | at most 161 core cycles per 40-word packet | 160.18 | sign-off's bench on `9e56ebd` (run 030) |
| Latency, first flit in to first flit out (`bench_latency_cycles`) | at most 24 core cycles | 21.89 | sign-off's bench on `9e56ebd` (run 030) |
| Bench, twelve runs | all pass | 12 of 12 on the RTL (sign-off's bench on `9e56ebd`, run 030); every run passes on the final netlist (`gatesim`) | run 028, pass `p24` (`cca180d`) |
| Line and branch coverage | 90% each | pass (`coverage`) | CI dry run of `0dc525e` |
| Mutants caught | 26 of 30, and 14 of 20 in control | 29 of 30 and 20 of 20; the survivor, port 2's `claim_refused` never reset, is listed in the [release notes](doc/release.rst). The draws of the changed RTL left two more, each caught since by a new bench check: port 5's route hint of flit 0 (`ad39885`, REQUEST for packets from every requester input) and slot 25's exception flag (`5392ae7`, EJECT_COUNT against the exception packets the host took). With the local port's egress `receiving` flag reset to 1, on either channel, the `core_reset` run fails, since it disables the local port before its first packet after a reset | CI dry run of `7e89855`; `b482804` by its bench with the fault in a copy of the RTL |
| Equivalence, final netlist to RTL | proved | pass (`equiv`), compared with `scan_en` and `test_mode` at 0 | run 028, pass `p24` (`cca180d`) |
| Synthesized cells | 93,000 | 92,962 with buffers and ties | run 010, `cba65c4` |
| Die area | at most 4,364,700 um2 | 4,364,693 um2 (1,940.64 by 2,249.10 um); judged by sign-off's `goals` at the end of `make signoff` | floorplan of `269acbe` |
| Starting utilization | 56% (the floorplan check allows 2 points) | 57.5% (1,666,762 um2 of cells at the floorplan, scan flops included and 680 clock gates counted at scan size) | CI dry run of `39ea69a`, and pass `p22` (run 025) |
| SRAM pin channel keep-out | only the banks' own cells in the channels | 0 other cells; 3,615 own cells | floorplan check, CI dry run of `564bbdd` |
| Setup, routed, sign-off | no negative slack | -1.319 ns (func, slow corner; 968 of 35,171 endpoints, slot table `bank_hot[24]` to `g_bank[6]`'s `write_address_q[6]`, through wire buffers on a net routed at about three times its Manhattan length); recovery +0.577 ns | run 028, pass `p24` (`cca180d`) (open) |
| Hold, routed, sign-off | no negative slack | func: met at the slow and typical corners, -0.075 ns fast (27 endpoints, `core_clk` into `tx_clk` at port 3's `transmit/tx_nack`); shift: -0.042 ns fast, -0.031 ns typical, -0.029 ns slow (`fab4_rx_ack` to an answer fifo clock gate) | run 028, pass `p24` (`cca180d`) (open) |
| Clock insertion and skew | core_clk and tx_clk 2.7 ns, each rx_clk 1.5 ns; port registers within 0.5 ns of the mean | core_clk port skew 0.478 ns, passes (`clocks`); clock slew at the typical corner up to 215.9 ps against 150 on 15 of 15,682 pins | run 028, pass `p24` (`cca180d`) (open) |
| Slew, capacitance, fanout | within the libraries' limits | 3 slew pins at the slow corner (`g_bank[2]` SRAM `B_ADDR[2]`, 0.715 ns against 0.595); capacitance 6 pins at the slow corner (`exit_switch/_4807_/Y`, 364.9 fF against 300), 4 typical, 1 fast (SRAM `B_DOUT[20]` of `g_bank[2]`, 71.1 fF against 64); no fanout pin over | run 028, pass `p24` (`cca180d`) (open) |
| Hold cells, both modes | at most 8% of standard-cell area | 0.389% (`hold_share`) | run 028, pass `p24` (`cca180d`) |
| Static IR drop | 2% per rail | VDD 0.234%, VSS 0.235% (`ir`) | run 028, pass `p24` (`cca180d`) |
| Power | reported | 146.0 mW from the workload's activity (`power`) | run 028, pass `p24` (`cca180d`) |
| Global routing | no overflow | `p25`: the stage's first routing none after 17 of 60 iterations (Metal2 at 73.33% of its tracks), none after the repairs and hold sessions; routed again from scratch (`ebd3719`, a copy by hand) none after 21 iterations. `p24`'s fast session, which routed every net again at the 0.2 Metal3 adjustment that `3423705` lowers to 0.1, left 13 overflows on Metal5 | run 028, pass `p25` (`9942702`) |
| Detailed routing | no violation | `p24`: 184 violations after nine iterations, 706 after three antenna rounds; sign-off (`routing`): 25 shorts, 54 short and 20 spacing results on Metal2 to Metal4, all in the box at x 1,108 to 1,184 um, y 743 to 918 um in front of the SRAMs of `g_bank[3]` and `g_bank[4]`, on entry switch nets. `p25`, on the stage's incremental routes: 14,550 after iteration 4, stopped; the same cells routed again from scratch (trial `dt`): 837 after iteration 8 | run 028, passes `p24` (`cca180d`) and `p25` (`9942702`) (open) |
| Antennas | none | sign-off's `antenna` (`check_antennas`, SRAMs by their LEF): no net. On the GDS with the SRAMs' own metal (`antenna_gds`): 18 markers on 4 gates of two slot table cells, cumulative ratios 200.4 and 200.5 against 200, none at an SRAM pin | run 028, pass `p24` (`cca180d`) (open: `antenna_gds`) |
| DRC and LVS | clean | LVS: 12 shorts, among them VDD with an entry switch net; DRC: 17 results of the kit's deck (2 M2.a, 11 M2.b, 2 M3.b, 2 M4.b), all in the same box | run 028, pass `p24` (`cca180d`) (open) |

## Tests

The test command, which CI runs on every landing, is:

    make ci

It runs the Python tests, the unit benches, the sign-off command's lock,
design, bench, coverage and mutants groups, the flow through placement, the
floorplan check and the early sign-off check on the placed database (about
18 minutes). Among the Python tests is the reset domain check
(`scripts/check_reset_domains.py`), which fails when a register that a reset
can clear feeds a register that the reset does not clear, unless the second
reads it through the register whose clock edge starts the clear (in each
fabric port, the slice request). Among the unit
benches, `tests/unit/top/run.sh` runs directed tests of the port rules on the
project's bench (`tb/rtr_tb.sv`) at 32, 40 and 48 slots, beside the twelve
runs that sign-off's bench takes, and the fabric port bench runs once in each
order of the shared edge of `core_clk` and `tx_clk`. `make model` runs the Murphi models (about six minutes).
`make signoff` rebuilds the block from this checkout to GDS (4 h 16 min at
14 threads, `RTR_THREADS=14`, in run 022's pass `p17`), runs the complete
sign-off with `--record` (65 minutes there, most of it the DRC deck) and,
beside it on the same final layout, the project's own checks (`make
own_checks`) and the hand-off views, written and checked (`make views`, in
`build/views/`).

Sign-off's antenna group runs `check_antennas`, which sees an SRAM only
through its LEF (antenna values on Metal2 alone), and the kit's antenna deck
lets a diode or driver protect a gate from Metal1 up even where only a higher
metal joins it. The own check `antenna_gds` (`scripts/check_antenna_gds.py`)
stands in for that part: it runs a stricter copy of the kit's deck on the
final GDS, with the SRAMs' own metal and gates, and fails on any marker. CI
cannot show such a fault, since its flow stops before routing; it runs the
check's own test (`tests/test_antenna_gds.py`) on three one-gate layouts, of
which a long Metal2 wire and a diode joined only through Metal3 must fail
and a diode on Metal1 must pass.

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
cause; the latest sign-off figures are those of run 028's pass `p24`
(`cca180d`).

| Item | State |
|---|---|
| Detailed routing, DRC, LVS | run 028 (`p24`): detailed routing left 184 violations after nine iterations and 706 after three antenna rounds, each round's rerouting ending with more (462, 629, 706); sign-off reads 25 shorts, LVS 12 shorts and 17 DRC results, all in the box at x 1,108 to 1,184 um, y 743 to 918 um in front of the SRAMs of `g_bank[3]` and `g_bank[4]`, among 776 entry switch selector gates at 22 pins per 100 um2, where global routing's only overflowing gcells lie after its repairs. A placement mend (fill cells in a band at the column edge during global placement) halves the pins there but cost 0.39 ns of setup at placement and has not been through detailed routing (run 028). The flow's ECO stage (`flow/eco.tcl`, timing repair on the detailed routes, `RTR_ECO_ENABLE=1`) stays off while detailed routing leaves violations and has not run on this design |
| Setup and hold (`rtr:slack`) | run 028 (`p24`): setup -1.319 ns (968 endpoints; the slot table to `g_bank[6]`'s write address through wire buffers on a net about three times its Manhattan length). The repair at global routing had left -0.699 ns; the fast hold session, finding no routes in the database, routed every net again, and the flow's view on those routes reads -1.313 ns. Hold: -0.075 ns fast in func on `core_clk` into `tx_clk` paths, where the flow's view on global routes read up to 0.19 ns more slack than sign-off, and up to -0.042 ns in shift at `fab4_rx_ack`, which the func sessions did not time; `74a77fa` and `9942702` answer both and are not yet read by sign-off. The loss of setup between a repair and its routes is repaired on the routes made again since `519405d` (run 031: -0.556 ns on `p29`'s global routes), not yet through detailed routing and sign-off |
| Clocks, electrical | run 028 (`p24`): core_clk port skew 0.478 ns, within 0.5 (run 027's `p23`: 0.366 ns on the same tree); clock slew up to 215.9 ps at the typical corner on 15 of 15,682 clock pins; 3 slew pins (SRAM `B_ADDR`) and 6 capacitance pins at the slow corner |
| Antennas on the GDS (`antenna_gds`) | sign-off's antenna group does not count the SRAMs' own metal and gates. The SRAM diodes of `5d4e447` stand beside every SRAM input pin and every gate an SRAM output drives; on `p24`'s GDS `antenna_gds` finds no marker at an SRAM pin and 18 markers on 4 gates of two slot table cells (`sender[237]` at 200.5 on Metal3, `_28795_` at 200.4 on Metal4, against 200), which `check_antennas` passes; since `b22ab42` the antenna rounds after detailed routing repair with a 5% ratio margin, not yet through a pass; the item stands in `signoff/pending` |
| Own checks `hold_typical`, `clock_tree`, `scan_links` | run 028 (`p24`), on the views extracted as sign-off extracts: typical hold -0.031 ns in shift (func passes), sign-off's own figure; `core_clk` insertion 3.178 ns and skew 1.018 ns against 2.7 and 0.6 ns, `tx_clk` 2.949 ns, the SRAM clock pins 3.022 ns, each `rx_clk` within 1.5 ns; 5 scan links miss hold, worst -0.022 ns. All three stay in `signoff/pending`; `hold_share` (0.389%), `scan_shift` and `xprop` pass |
| Hand-off views and release 1.0 | the views are written by `make views` from the final layout. On run 022's `p17` their check (`scripts/check_views.py`) failed on 9 items. The 15 ns on the 150 `fab*_tx_*` outputs came from the check, which compared hold arrivals counted from different launching edges, and the hold errors on `apb_*` and `loc_*` outputs from the models, whose output arcs took the latest arrival only. Since `0d759cb` the check counts each arrival from its launching edge and each output arc has an early twin for hold. Views written by hand with those scripts from `p17`'s layout fail on one item: the setup of 11 `loc_*` inputs at the slow corner, up to 0.076 ns optimistic (`loc_in_data[30]`), because the model's scalar checks cannot carry the slew of the long input wires before their buffers. Release 1.0 waits on SIGNOFF PASS and is not made |
| Floorplan keep-out on the final layout | run 028's `p24`: 34 cells in pin channels they do not serve or on an SRAM, put there after placement (clock tree leaf buffers such as `clkbuf_leaf_1129_core_clk_root`). The placed database passes (CI), so the item cannot stand in `signoff/pending`, whose key CI's check shares |
| Port behaviour found while mending the port rules, not changed | a bad copy of word 0 alone is answered with the sequence bit read from bit 31 of its CRC word, so the sender can wait for `WDOG_ANSWER` with the slot held, and the timeout counts towards the four in a row that mark a link faulty; `rtr_link_tx`'s `out_word_ready` is gated by `flush_next` only, so the buffer can see a ready from a transmit half already in reset in the first two cycles of a port reset; a requester port's WAIT state reads the reset value of its `arb` synchronizer as the owner's did, with no effect found because of the quiet time and no test; `rtr_route_unit`'s word hold register (`hold_word`, `held_valid`) can never be loaded, since a staged word 0 and flit 0 never coincide (sign-off's mutant check proved its stuck-at-0 mutant equivalent); a disable shorter than one tx cycle could escape `rtr_link_tx`'s abort while the buffer ends the read (a `PORT_CTRL` write cannot make one); the back-off after a NACK is 16 to 32 core cycles, aligned to a shared 16-cycle tick, where the specification says 16 |
| Reach of the directed port tests | `clock_mark_clear` guards against a second close and `WDOG_EVENT` count with a packet open, but the RTL before the mend never produced them in the bench; `route_after_core_reset` failed before the mend with normal packets only; the order of silicon at the shared `core_clk` and `tx_clk` edge is modelled in the fabric port bench only, on one owner and requester pair, since `rtr_top` divides `tx_clk` inside; `flush_last_flit` fails before `9e56ebd` on a one-entry flush at requester outputs 3 and 4, but in the bench a queued second packet reaches the output only in the flush's first cycle, so the flush of two entries that meets a last flit with an entry left is not produced, and the owner output and the port reset rounds pass on the RTL before the mend too (run 030) |
| Intermittent RTL reads in CI | the sign-off command's read of the RTL for mutants dropped one memory write port in one of five runs on this machine (run 014), and again in one CI dry run of run 020 (the write port of `g_fabric[1]`'s flit fifo missing, so the bench failed with no mutant on); 23 reads of the same RTL by hand, two runs of the group and the next CI dry run kept it. A CI run can fail this way. The reset domain check's own Yosys read at SLOTS 48 failed once in the CI dry run of `8093564` with no message, and three reruns on the same clone passed; since `392be95` such a failure reports Yosys's exit status and log |
