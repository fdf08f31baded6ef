011: placed timing after the RTL round on the buffer and ports
==============================================================

Run 010's placed setup missed the specification's limit (WNS no worse than
-0.375 ns at the slow corner) by about 2.9 ns, on paths that ran 2.5 to 4.4 mm
of wire in one cycle: from the slot table through the allocator, which the
placer had put at the top of the die, back down to the banks in the SRAM
column, and from the fabric ports on the die edges into the slot table. This
run changes the RTL of those paths, fences the allocator, and re-checks on
run 010's databases the sign-off items that its report left open.

Every variant below ran OpenROAD-flow-scripts with 4 threads from synthesis
(or from the named stage of another variant) to detailed placement, some on
to the tree and global routing. Placed timing is the functional mode at the
slow corner with ideal clocks, scan flip-flops, clock gates, the SDC's 5%
derates and uncertainty, on parasitics estimated from placement
(``scripts/timing_classes.tcl``; the endpoint classes below come from
``scripts/timing_classes.py``).

.. figure:: 011-placed-timing.png

   Variant ``m3`` after detailed placement: standard cells grey, the eight
   SRAMs green in the east column, fences outlined in blue (the bank pin
   channels are open by then): the receive units at their ports, the
   switch strip west of the column, the tx_clk divider at the ``core_clk``
   pin and the allocator at half the column's height. Drawn by
   ``scripts/layout_picture.py``.

Where the time went
-------------------

At synthesis, without wires, the failing classes had +1.5 to +2 ns of slack;
placed, the same paths lost 4 to 5 ns. Locations of the cells on the worst
paths of variant ``p0`` (main at ``9a7c203``) gave 2.5 to 4.4 mm of Manhattan
wire each, for example ``slot_table/may_read[5]`` at (990, 714) um, the
allocator's arbiter at (1000, 1908) and ``g_bank[5].bank/read_address_q[4]``
at (1484, 1031). The placed module spans (10 to 90 percentile) were:

.. list-table:: Module spans in ``p0``, um
   :header-rows: 1

   * - Module
     - x
     - y
   * - slot table (21,551 cells)
     - 551 to 1,091
     - 147 to 1,671
   * - allocator (6,385 cells)
     - 723 to 1,157
     - 1,421 to 1,886
   * - entry switch
     - 1,139 to 1,214
     - 113 to 801
   * - exit switch
     - 1,144 to 1,227
     - 937 to 1,478
   * - local port
     - 401 to 1,492
     - 1,244 to 1,814

Allocator fence
---------------

From ``988b635`` the floorplan fences the allocator at half the column's
height, west of the switch strip (``flow/regions.tcl``; x 646 to 1,041 um,
y 590 to 987 um at a fence density of 0.5). On the same netlist as ``p0``:

.. list-table:: Placed setup, old RTL
   :header-rows: 1

   * - Variant
     - Allocator
     - WNS (ns)
     - TNS (ns)
   * - ``p0``
     - unfenced, placed at y 1,421 to 1,886 um
     - -3.226
     - -2,343
   * - ``pa``
     - fenced at y 590 to 987 um
     - -3.502
     - -887
   * - ``pb``
     - fenced at y 1,123 to 1,520 um
     - -4.370
     - -2,581

In ``pa`` the slot table's claim paths went from -2.4 to -0.6 ns, the bank
write data from -2.37 to -1.17 ns and the banks' read address from -3.23 to
-2.31 ns, while the allocator's own ``free`` and ``open_q`` registers fell
from -0.84 to -3.50 ns (slot state through the arbiter to the held count, 28
levels after the arbiter). In ``pb`` the slot table moved west (x 355 to
972 um) and every class got worse. Placements of intermediate RTL states on
the branches of this round, all without the fence, ranged from -0.44 to
-2.99 ns of WNS, with the allocator anywhere between y 950 and 1,900 um: the
unfenced placement of the buffer's control is not stable from one netlist to
the next.

Global routing of the tree-built databases overflows in the SRAM column,
where run 010 routed without overflow:

.. list-table:: Global routing, old RTL (``GRT-0096``, total overflow)
   :header-rows: 1

   * - Variant
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total
     - In the column (x from 1,227 um)
   * - ``p0``
     - 1,086
     - 334
     - 2,729
     - 764
     - 4,913
     - 4,587
   * - ``pa``
     - 2,425
     - 612
     - 4,310
     - 985
     - 8,332
     - 7,858

The overflowing nets are repair buffers' nets, the exit and entry switches'
nets and the banks' read and write data, upright in the channels and over the
SRAMs. Both runs carry the flow changes made after run 010 (slew limit of
0.75 ns, divider fence), which add about 1,000 cells in the column
(20,370 in ``p0`` against 19,300 in run 010 after the tree). The fence adds
to the overflow but does not cause it. Detailed routing was not tried.

Clock gates through the tree's repair
-------------------------------------

From ``d48b1dd`` the tree step holds the 687 clock gates (``FLW-0755``) while
it repairs timing. In ``pa`` the repair cloned no gate (run 010: 73 clones
with no tree below them). Its setup after the repair, in the flow's view on
estimated parasitics, was -1.265 ns (``fab3_tx_last``) with a TNS of
-686 ns; hold at the fast corner in the functional mode, estimated, was
-0.537 ns on one scan input and -0.167 ns on another, with no other
violation.

RTL round
---------

Three parts of the RTL changed, each on a branch of its own, measured at
synthesis and placement and merged for the runs ``m1`` to ``m3``. Where a
register was moved, its inputs are loaded from next-state terms so that every
port of the changed unit keeps its cycle-level behaviour; the one exception
is named below.

- Bank interface (``2800144``, ``450cbba``, ``113f6b1``). The read of word 0
  after a grant is registered in the slot table, one bit a slot
  (``fresh_read``), at the edge that registers the grant, and the bank merges
  it behind its own input registers into the SRAM's enable and address and
  into the access tag; the bank's input registers hold only reads of slots
  already granted. At the slow corner in that branch's placement the SRAM's
  ``B_MEN`` kept 3.63 ns and ``B_ADDR`` 5.21 ns of slack. The entry switch
  selects each bank's input with a one-hot register loaded a cycle ahead with
  the writer of the next phase's slot, or with the claim's port when that
  slot is claimed in the cycle. The exit switch registers each output word's
  index and flags from the access-stage tag, and each bank has a second phase
  copy for its read side. Old and new buffer side by side under random port
  inputs (32, 40 and 48 slots, over 20 seeds of up to 300,000 cycles) gave
  equal outputs and SRAM read pins in every cycle; the write data differed
  only on writes to slots that are not busy, which a port that keeps writing
  after an early ACK could cause, and a later claim rewrites those rows
  before any read.
- Slot table control and allocator (``a254ed9``, kept after a trial of four
  further steps that placed worse, ``cbb168f``). The claim request mask is
  registered from the next state of the port reset, the answer and the pick;
  the second stage chooses the slot for both outcomes of the end check and
  lets the late end only select; a claimed slot's writing flag is set without
  the stalled match and masked a cycle later when the claim was refused. A
  presented slot's offer to the arbiters drops when the slot or its partner is
  granted or the slot turns bad, so ``slot_ready`` is off the grant path, and
  the round-robin pointer is kept as a mask of the requests above the last
  grant. Per-cycle traces of every slot table and allocator port in the
  buffer unit test equal those of the previous RTL at 32, 40 and 48 slots.
  The bench's contention run now also floods the host from all six fabric
  inputs and checks that no packet is passed by more than 64 later ones
  (``7de9d80``), which catches a frozen round-robin pointer on the local
  output.
- Fabric port (``949da38`` to ``9aea723``). Every output of the port to the
  buffer except the end of a taken word comes from a register loaded from
  next-state terms; the CRC start and the close term are registers of their
  own; the watchdog takes the flit without the close term, which removes a
  one-cycle loop through the assembler; word 0's destination reaches the
  route unit from a copy of the low halves (about 10,000 um\ :sup:`2` for
  the six ports). The flush of the link takes one more register behind the
  running synchroniser, so the buffer and routing see a port reset one core
  cycle later; the specification's port reset row says so. The new port
  against the old, with that register added to the old, gave equal buffer
  and pin outputs in every cycle of the fabric port unit test.

The merged RTL passes the bench with 160.18 cycles per packet and 21.95
cycles of latency, unchanged, and ``make unit``. Its synthesised area is
2,250,618 um\ :sup:`2` against 2,218,077 before the round (+1.5%, the flow's
synthesis report of ``m3`` and ``p0``).

The placements of the merged RTL, all with the flow of this run (allocator
fence unless named):

.. list-table:: Placed setup of the merged RTL
   :header-rows: 1

   * - Variant
     - RTL
     - WNS (ns)
     - TNS (ns)
     - Standard-cell area, placed (um\ :sup:`2`)
   * - ``p0``
     - ``9a7c203`` (before this round)
     - -3.226
     - -2,343
     - 1,799,780
   * - ``m1``
     - early states of the three branches
     - -0.882
     - -72.2
     - not read
   * - ``m1n``
     - as ``m1``, allocator not fenced
     - -1.033
     - -193.1
     - not read
   * - ``m2``
     - the three branches, slot table and allocator at ``01a173f``
     - -0.906
     - -55.8
     - not read
   * - ``m3``
     - the landed RTL (slot table and allocator at ``a254ed9``)
     - -0.796
     - -87.3
     - 1,859,943

.. list-table:: Endpoint classes, ``p0`` against ``m3`` (worst slack, ns; "above 0.5" where the class has no endpoint below +0.5 ns)
   :header-rows: 1

   * - Class
     - ``p0``
     - ``m3``
   * - bank ``read_address_q``
     - -3.23
     - above 0.5
   * - bank ``issue_tag``
     - -3.05
     - above 0.5
   * - bank ``write_data_q``
     - -2.37
     - above 0.5
   * - slot table ``open_q``
     - -2.57
     - -0.26
   * - slot table ``claim_dest``
     - -2.42
     - +0.16
   * - slot table ``read_count`` (named ``g_bank[].phase_read_at`` by synthesis)
     - -2.08
     - -0.79
   * - route unit ``route_nofar``
     - -2.12
     - above 0.5
   * - slot table ``age``
     - -2.00
     - +0.03
   * - local port ``loc_out_data``
     - -1.61
     - above 0.5
   * - allocator ``choice_q``
     - -1.12
     - -0.80
   * - allocator ``offer_q`` (new)
     - not present
     - -0.76
   * - allocator ``present_request`` and ``waited_q``
     - -1.28
     - -0.68
   * - allocator ``grant_nofar``
     - -1.31
     - -0.48
   * - slot table ``fresh_read`` (new)
     - not present
     - -0.36
   * - assembler CRC ``check/state``
     - -0.80
     - +0.13

A placement of the landed RTL without the fence (``m3n``) stopped in global
placement with ``RSZ-2008`` (``buffering pin u_buffer/entry_switch/_4358_/Y:
wire step options empty``) in the timing-driven placer's virtual repair, the
failure that ``GPL_KEEP_OVERFLOW`` had cured on earlier netlists; the flow
with the fence placed the same netlist (``m3`` and the CI dry runs), and the
unfenced variant was not repeated.

The specification's limit of -0.375 ns is still missed, by 0.42 ns, on the
allocator's registers and on the slot table's read count. Their paths now
run from the slot table and the ports into the fenced allocator
(``choice_q``, ``offer_q``, ``present_request``) and from the arbiters'
grant back to the read count of a fresh grant, within one cycle each; the
worst is ``allocator/offer_q[2]`` through a 15-level arbiter (4.3 ns) to
``g_bank[6].phase_read_at[11]`` in ``m1``. The unfenced placements of single
branches reached -0.44 to -0.64 ns and others of nearly the same netlists
-2.3 to -3.0 ns, so one placement of a netlist says little closer than about
0.5 ns. A tree step and global routing of ``m1`` stopped at the tree with
``FLW-0742``: the read address now reaches the SRAM through a multiplexer, and
the flow's search for the register beside each SRAM clock pin followed only
buffers. From ``8f90548`` it walks through gates to the nearest register of
the SRAM's own bank (checked on the placed databases of ``m1`` and ``p0``);
the tree step was not re-run with it.

The mutant check on the merged RTL (CI dry run of ``trial-merge3``, the same
RTL and bench as ``c1e7fa6``) caught 28 of 30 and 19 of 20 in control, with
line and branch coverage of 96.4% and 93.0%. The survivors were the monitor
reset synchroniser's first stage of fabric port 3 stuck at 1 and the
assembler's ``claim_refused`` never reset, both survivors before this round,
and a new one in control: the watchdog's ``clock_lost_next`` inverted in its
``clock_close`` term, which flags the link again in every cycle of a stopped
clock, since no bench run stopped a neighbour's clock. From ``b489418`` the
``neighbour_reset`` run stops link 5's forwarded clock with both channels
open and checks the closed packets, ``FAULT_STATUS``, ``irq``, ``CRC_ERR`` and
``WDOG_EVENT``, that the other inputs keep delivering, that a fault bit
cleared while the clock is still stopped stays clear, and that the link
recovers (specification, Watchdog and faulty links, which now says that one
stop is one loss). With it the mutants check caught 20 of 20 in control and
the same 28 of 30 (same draw), and the twelve runs took 13.4 s.

In the CI dry run the placed design had a utilization of 58.0% (the
floorplan check allows 56 +/- 2 points), 15,577 scan flops in ten chains of
1,557 or 1,558, and 2,151 cells in the keep-outs (pending).

Gate-level fault
----------------

Every gate-level run of run 010 failed on data: packets that entered good
left with a bad CRC. Traced on run 010's synthesised netlist with the RTL and
gate-level benches side by side from a zero start (``test=latency``), the
first register that differs is in the transmit CRC of fabric port 0 at
1,098.75 ns, a core_clk edge that is also a tx_clk edge:

- ``g_fabric[0].u_port.transmit.write_ptr[0]`` (core_clk) changes, and the
  divider register ``u_tx_divider.divided`` changes in the same step, so
  tx_clk rises with the core registers' new values already visible;
- the transmit ``load`` term rises and the ungated ``tx_valid`` takes it;
- the clock gate ``g_fabric[0].u_port.transmit._2599_`` had closed its latch
  on the old enable, so ``crc_first``, ``crc_flit`` and ``crc_vc`` miss the
  header flit, and the packet leaves with a bad CRC.

In the RTL every tx_clk register sees the core registers' new values, and in
silicon, with the trees balanced and hold met, every one sees the old ones.
The netlist mixed the two: 27 of the 39 clock gates on tx_clk had core
registers in their enable cone. A netlist with tx_clk made from core_clk in
the same simulation step (the balanced order) passed all twelve runs from
zero, random and all-ones starts, so the design works in the silicon order;
in that order the workload gives 160.33 cycles per packet (RTL 160.18) and
the latency run up to 22.85 cycles (RTL 21.95), both within the goals.

From ``845fc1c`` synthesis keeps clock gates off tx_clk flops
(``flow/synth.tcl``; 649 gates instead of 688), so the netlist keeps the
RTL's order. ``signoff run -D variant=cg --only gatesim`` on such a synthesis
of the RTL of ``9a7c203``::

    OPEN  gatesim      12 of 13 items passed, 141 s
        error final/build: files.odb: there is no file .../cg/6_final.odb
        pass synth/test=workload passes from seed1, seed2, seed3, ones
        (the other eleven runs alike)

The final netlist of such a synthesis has not been simulated.

Sign-off items re-checked on run 010's layout
---------------------------------------------

- ``exceptions``: the ``set_disable_timing`` on the clock multiplexers' test
  inputs now takes the gate input paired with ``test_mode`` (7 pins on both
  the synthesised and the final netlist), and the core_clk hold false path to
  synchroniser and reset stages covers only the 66 pins outside core_clk.
  ``signoff run --only exceptions,constrained`` on run 010's final layout with
  that SDC: ``exceptions`` 3 of 3 items, ``constrained`` 19 of 19, with no
  false path inside one clock left to prove.
- ``hold_share``: the check now holds the ``hold<N>`` cells to buffer and
  delay masters instead of the log's count (333 logged, 670 cells); on run
  010's final database it passes at 0.527% (10,941 um\ :sup:`2`), and it
  fails on a name pattern that matches logic cells.
- ``check_floorplan``: repair had swapped the inputs of ``scan_out_gate_9``,
  and the trace followed only input A; it now follows either input of that
  gate and traces all ten chains (1,492 and 1,493 flops) on the final layout.
  The ``keepout`` item stays pending (2,706 cells).

Not run
-------

No variant of this run went through detailed routing, the GDS or the full
sign-off; the routed figures of run 010 stand in ``signoff/pending``.
