012: fences lifted before the repair at placement
=================================================

Run 011's placement ``m3`` (RTL of ``c1e7fa6``) missed the specification's
placed setup limit (WNS no worse than -0.375 ns at the slow corner) with
-0.796 ns. This run traced where the last 0.4 ns came from: not from the RTL,
but from the flow's detailed placement, which moved the repair's buffers out
of the floorplan's fences. It changes the flow (``488d02f``) and measures the
result on a clean checkout.

Placed timing is the functional mode at the slow corner with ideal clocks,
scan flip-flops, clock gates, the SDC's 5% derates and uncertainty, on
parasitics estimated from placement (``scripts/timing_classes.tcl`` and
``scripts/timing_classes.py``; the same set-up on the other databases named
below). OpenROAD-flow-scripts ran with 8 threads.

.. figure:: 012-placement-legalization.png

   The release pass (clean clone of ``7e94228``) after detailed placement:
   standard cells grey, the eight SRAMs green in the east column. No fence is
   outlined, since all of them are lifted once global placement has put
   their cells.
   Drawn by ``scripts/layout_picture.py``.

Where the time went
-------------------

The flow repairs setup at placement (``flow/post_resize.tcl``) before
detailed placement. On ``m3`` the two databases read:

.. list-table:: ``m3``, one database at each step (functional mode, slow corner)
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - after the repair at placement (``3_4_place_resized``)
     - -0.400
     - -2.0
     - ``loc_in_ready`` (from ``loc_in_prio``); worst register -0.140
   * - legalized (``detailed_placement`` alone, trial)
     - -0.941
     - -120.3
     -
   * - after ``improve_placement`` (``3_5_place_dp``, run 011's figure)
     - -0.796
     - -87.3
     - ``allocator/choice_q``

Comparing each cell's place before and after legalization: 2,315 cells moved
more than 50 um, 4,033 more than 20 um, the furthest 225 um. Of the 4,033,
1,718 were ``sg13g2_buf_1``, 962 ``sg13g2_buf_8``, 508 other buffers and 377
tie cells. The 25 furthest were fanout and wire buffers that the repair had
put in the middle of the allocator fence (x 780 to 875 um, y 750 to 835 um),
moved 200 to 225 um to beyond its edges. Fences are exclusive regions, and a cell that the repair
adds joins no fence, so the legalizer must put it outside every fence. Run
011 lifted the bank channel fences before the repair for that reason, but
kept the allocator, switch strip, receive and divider fences through
detailed placement.

The worst path of the repaired database was the one combinational path from
an input pin to an output pin: ``loc_in_ready`` may follow ``loc_in_prio`` in
the same cycle (interface, ingress of the local port), which leaves 0.85 ns
from pin to pin. Global placement put the select multiplexer and both port
buffers at x 1,337 um, 600 um west of the two pins on the east edge, beside
the port's ready registers; the path took 1.25 ns, 0.7 ns of it in wire.

Changes (``488d02f``)
---------------------

- ``flow/open_channels.tcl``, now sourced from a new ``PRE_RESIZE_TCL``
  (``flow/pre_resize.tcl``): every fence is removed once global placement has
  put its cells (``FLW-0751`` names the 13), before the first repair at
  placement.
- ``flow/place_feedthrough.tcl``: the cells of every constrained path from an
  input port to an output port are moved to the middle of its two pins, 20 um
  inside the core, before the repair (``FLW-0762``, ``FLW-0763``). In this
  design that is the one path above, with three cells.

Result
------

.. list-table:: Placed setup at the slow corner
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``m3`` (run 011)
     - -0.796
     - -87.3
     - not read
   * - ``f1``: ``m3``'s global placement, flow of ``488d02f`` (hooks run after the first ``repair_design``)
     - -0.268
     - -2.2
     - 82
   * - clean checkout of ``488d02f`` (CI dry run, then ``do-3_5_place_dp``)
     - -0.268
     - -2.2
     - 82

The clean checkout (``.ci/run`` with an empty ``HOME``, exit 0) synthesised,
placed and checked the same netlist as ``m3``; its figures equal ``f1``'s to
the last digit. Legalization now moves cells 3.3 um on average and 149 um at
most. Standard-cell area placed: 1,860,099 um\ :sup:`2` (110,158 cells without
taps and SRAMs); utilization 58.0% (floorplan check). Hold at the fast
corner on the same database, ideal clocks, estimated: -0.281 ns, TNS
-73.0 ns; hold is repaired after the tree.

.. list-table:: Endpoint classes of the clean checkout (worst slack, ns)
   :header-rows: 1

   * - Class
     - Worst
     - Failing
   * - slot table ``route_valid``
     - -0.268
     - 2
   * - slot table ``ev_eject``
     - -0.102
     - 1
   * - slot table ``read_count`` (``g_bank[].phase_read_at``)
     - -0.066
     - 24
   * - slot table ``slot_nofar``
     - -0.051
     - 24
   * - slot table ``fault``
     - -0.047
     - 8
   * - allocator ``choice_q``
     - +0.021
     - 0
   * - allocator ``offer_q``
     - -0.016
     - 1

``loc_in_ready`` is no longer among the failing endpoints. The worst path
(``slot_table/age_enabled`` to ``route_valid[9]``) runs through a string of
about 30 ``rebuffer`` cells (``sg13g2_buf_1``, about 0.1 ns each) that the
setup repair left on it. A trial that removed the 69 chained ``rebuffer``
cells of the database (``remove_buffers`` by name) took WNS to -1.473 ns and
TNS to -316.2 ns, so the strings stay; why the repair builds them was not
traced.

After the tree and at global routing (trial ``f1``)
---------------------------------------------------

``f1`` went on through the tree step and global routing (6 threads), with
the flow of ``488d02f`` (the tree step of ``8f90548``). The tree step placed
9 of the 16 SRAM clock pins on their registers' leaves and 7 on buffers of
their own (``FLW-0747``), held 680 clock gates through its repair, and took
5 minutes. Its setup repair ended at -0.702 ns (``g_fabric[2]`` transmit
``crc_flit``, the flow's view). Read with propagated clocks on the tree
step's database, the worst path is -0.855 ns, from ``u_counters``'
``cfg_port_reset[6]``, behind a clock gate and clocked 0.5 ns after the
leaves, through the local port to a clock gate's enable in the slot table.

Global routing overflowed in 723 places (Metal2 120, Metal3 65, Metal4 234,
Metal5 304) against 8,332 for run 011's ``pa``; in 15 minutes. By the
congestion report, 511 of them are in the west end of the column at
x 1,200 to 1,400 um and y 800 to 1,200 um, at the mouth of the pin channel
of banks 4 and 5 and over those SRAMs' west ends, on the exit and entry
switches' nets and the banks' read and write data. Detailed routing was not
tried.

Global routing overflow
-----------------------

The nets on the overflowing edges of ``f1`` joined a pin channel to the next
one: for example ``u_buffer/read_data[71]`` from a register at (1,362,
574) um in the channel of banks 2 and 3 to a buffer at (1,311, 933) um in the
channel of banks 4 and 5, and many exit switch nets from the strip to buffers
in the channels. After the repair at placement, 460 buffers (398
``sg13g2_buf_8``) stood on the SRAMs, where the resizer had put them along the
nets' Steiner trees; the detailed placer took the nearest free site for each,
often in the next channel, so that its nets crossed an SRAM upright, on
Metal4 only. From ``9d9119c`` every cell that a repair leaves on an SRAM goes
just outside the macro's north, south or west edge, on the side with the
least Manhattan distance to the pins of its nets (``flow/lift_off_macros.tcl``,
``FLW-0765``), before the detailed placer runs.

Trial ``f2`` took the clean checkout's global placement through the flow with
this step: placed setup -0.276 ns, TNS -2.3 ns; global routing after the tree
overflowed in 153 places (Metal2 14, Metal3 27, Metal4 48, Metal5 64), after
3,481, 495, 259, 188, 168 and 156 at iterations 5 to 30, so more iterations
would not have cleared it. The stage then stopped with ``GRT-0116``: the
incremental route after the flow's power recovery allows no congestion, so
any overflow ends the pass. On ``f2``'s tree, global routing alone with other
layer adjustments (capacity kept back on Metal2 to Metal5):

.. list-table:: Global routing of ``f2``'s tree
   :header-rows: 1

   * - Trial
     - Adjustments
     - Overflow after iterations 5, 10, 15
     - Iterations to none
   * - ``f2``
     - 0.5, 0.3, 0.1, 0.05
     - 3,481, 495, 259 (153 after 30)
     - not reached
   * - ``f2a``
     - 0.4, 0.2, 0.05, 0
     - 239
     - 9
   * - ``f2b``
     - 0.5, 0.3, 0, 0
     - 927, 21, 2
     - 19

``f2b`` keeps Metal2 and Metal3 as they were, since run 009's detailed
routing failed on Metal2 when less was kept back; Metal4 and Metal5 were 43%
and 32% used. From ``7e94228`` global routing keeps no capacity back on
Metal4 and Metal5 (``flow/pre_grt.tcl``); placement keeps the old figures.

Hold at the fast corner
-----------------------

Read with the slow corner alone (as sign-off reads it), ``f2`` after the tree
missed setup by up to 1.676 ns on ``g_fabric[0]`` transmit ``tx_data[14]``,
from ``egress[88]`` on ``core_clk``: eight ``sg13g2_dlygate4sd3_1`` of the
tree step's hold repair stood on that path, 0.7 to 0.8 ns each. Read with the
fast corner alone, the path from the same register to ``crc_flit[12]`` kept
1.698 ns of hold slack with its five delay cells. With the slow and fast
corners in one OpenROAD session, ``tx_clk`` takes the slow corner's latency up
to its divider at the fast corner too, so the repair saw hold misses that are
not there. From ``0db1515`` the flow's sessions load the slow corner only, and
``flow/hold_fast.tcl`` repairs hold after the tree with only the fast corner
loaded (``make cts``; ``9e95e2d`` fixed its placement check, which stopped
trial ``f3`` after the repair the first time).

Trial ``f3`` built the tree on ``f2``'s placement with the slow corner only,
ran the hold step and routed globally with ``f2b``'s adjustments:

- Hold at the fast corner before the step: -0.094 ns, TNS -3.6 ns; the step
  added 547 hold cells and left +0.050 ns (its margin).
- Setup after the tree, slow corner alone, estimated: -1.781 ns, TNS
  -77.5 ns (``f2``: -1.782 ns, TNS -200.3 ns). The transmit classes
  (``tx_data``, ``crc_flit``, ``valid_run``) no longer fail. The worst
  endpoints are two scan inputs (``SCD``) of ``u_apb_regs/handshake``
  ``response_data`` behind a lockup latch on ``tx_clk``: in the functional
  mode that sign-off reads, with ``scan_en`` held at 0, the ``SCD`` setup
  checks stay timed; the flow's SDC makes them false only while ``scan_en``
  is free. Next come the slot table's clock gate enables (-0.99 ns, 66
  endpoints) and ``claim_sender`` (-0.70 ns).
- Global routing: no overflow after 17 iterations; Metal2 67.8%, Metal3
  57.2%, Metal4 37.3%, Metal5 21.3% used.
- Setup on global routing parasitics, slow corner alone: -1.796 ns, TNS
  -469.3 ns; slot table clock gate enables -1.63 ns (95 endpoints), read
  count -1.29 ns (151), ``may_read`` -1.05 ns, local port route stage
  -0.98 ns. The flow does not repair after global routing
  (``SKIP_INCREMENTAL_REPAIR``).

Strings of rebuffer cells
-------------------------

From ``584a8d7`` strings of four or more ``rebuffer`` cells, each the only
load of the one before, are removed after the repair at placement and after
the tree's repair, and the design is repaired again
(``flow/unchain_buffers.tcl``, ``FLW-0768``). A trial on the clean placement,
removing the two strings of four or more (36 cells) and repairing again,
gave -0.066 ns (TNS -0.7 ns). Trial ``f4`` ran the clean checkout's global
placement through the placement stage of the single-corner flow with this
step: 44 cells removed in 3 strings, placed setup -0.108 ns, TNS -2.4 ns
(against -0.268 ns and -2.2 ns).

Release pass
------------

``make signoff`` ran on a clean clone of ``7e94228`` with an empty ``HOME``
(8 threads). The hold step stopped the first attempt's tree stage on a check
that read an empty result as an error; its fix (``9e95e2d``) was pulled into
the clone before the step ran. Global routing then overflowed in 14 places
after 30 iterations, all at the mouth of the middle channel (Metal2 1,
Metal3 4, Metal4 2, Metal5 7), and ``GRT-0116`` stopped the pass. With
Metal3 keeping 0.2 of its capacity instead of 0.3 (``a1f55c9``, pulled into
the clone), ``make signoff`` went on from the tree's database.

.. list-table:: Stages of the release pass
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan, global placement and scan
     - 5 min
     - 15,577 scan flops in 10 chains; ``check_place`` passes in both modes
   * - repair at placement
     - 11 min
     - 38 ``rebuffer`` cells removed in 2 strings, 463 cells moved off the
       SRAMs; setup in the flow's view -0.13 ns, TNS -0.24 ns
   * - clock trees and repair
     - 32 min
     - setup -2.354 ns before repair, -0.597 ns after the first and
       -0.435 ns (TNS -120.6 ns) after the second, once 103 ``rebuffer``
       cells in 7 strings were removed (flow's view, slow corner); 707 hold
       cells at the slow corner; SRAM clock pins 8 on their registers'
       leaves, 8 on buffers of their own
   * - hold at the fast corner
     - 1 min
     - -0.151 ns (TNS -4.8 ns) before, +0.050 ns after, with 652 hold cells
   * - global routing
     - 8 min
     - no overflow after 18 iterations; Metal2 68.6%, Metal3 53.6%,
       Metal4 37.1%, Metal5 18.8% used
   * - detailed routing
     - 120 min
     - 73,344, 35,069, 37,007, 8,076, 4,980, 3,704, 3,214, 2,821 and 2,292
       violations after iterations 0 to 8 (pin access 16 min, then 15 to 17
       min an iteration for the first four, 7 to 15 min for the rest)

Placed setup on the pass's detailed placement (``scripts/timing_classes.tcl``):
**WNS -0.123 ns, TNS -0.2 ns**, 110,147 standard cells (1,860,664
um\ :sup:`2`, taps and SRAMs aside). The worst endpoint is the scan input of
``u_apb_regs/handshake/answer_sync/stage1[0]``, behind a lockup latch on
``core_clk``; the next are ``slot_table/answer_ok`` (-0.064 ns) and three
``fault`` registers. The floorplan check of the CI dry run of ``9e95e2d``
passes utilization (58.0%), scan (ten chains of 1,557 or 1,558) and the scan
enable trace, with 1,942 cells in the pin channels where only bank registers
and ties were planned (pending; 2,151 in run 011).

Detailed routing ended its bound of nine iterations with 2,292 violations
(run 010: 1,977 after its antenna rounds): 1,547 shorts and 744 spacing
violations, 1,377 of them on Metal2, 421 on Metal3, 333 on Metal4 and 161 on
Metal5; 2,083 lie in the switch strip west of the column (x 1,100 to
1,227 um), 88 in the column and 121 elsewhere. The flow then began its
antenna repair, whose first routing pass read 11,207 violations; the pass
was stopped there, at the end of the working session, so there is no final
layout and no sign-off of it.

On global routing parasitics at the slow corner alone, setup is -1.802 ns
with a TNS of -476.3 ns over 1,165 endpoints: the worst is again a scan
input behind a lockup latch (``answer_sync/stage1[0]``, pclk), then the slot
table's route arbiters (-1.73 ns), ``open_q`` (-1.44 ns), its clock gate
enables (-1.29 ns, 95 endpoints), ``claim_sender`` (-1.27 ns) and the slot
states ``slot_best`` and ``slot_nofar`` (-0.99 and -0.79 ns, 223 and 222
endpoints). The flow does not repair after global routing.

Repair on global routing parasitics (trial ``g1``)
--------------------------------------------------

``g1`` ran the global routing stage again on the release pass's tree with the
flow's repair after global routing (``SKIP_INCREMENTAL_REPAIR = 0``), 6
threads. Global routing again ended without overflow; the repair took setup
in the flow's view from -1.396 to -0.490 ns (TNS -250.2 to -130.1 ns) in 5
minutes with 147 buffers and 52 hold cells, and the incremental routing
after it ended without overflow. Read at the slow corner alone on its global
routing parasitics, setup was -1.804 ns (TNS -65.0 ns, 536 endpoints),
again on the lockup latch's path into ``answer_sync/stage1[0]``.

In the functional mode, with ``scan_en`` held at 0, the timer keeps the
setup check of every ``SCD`` pin, so the path from each lockup latch to the
next flop of its chain, in another clock domain, reads as a crossing between
unrelated clocks. From ``a1f1783`` the functional SDC bounds those paths by
one shift period (``set_max_delay 40.0 -ignore_clock_latency`` from the cells
named ``scan_lockup_*``; no ``SCD`` is selected with ``scan_en`` at 0, which
the floorplan check's ``scan_enable`` item traces, and the shift mode times
them). With it, ``g1`` reads -0.802 ns (TNS -63.0 ns, 534 endpoints): slot
table ``claim_dest`` -0.80 ns, ``ev_eject`` -0.49 ns, clock gate enables
-0.49 ns (54 endpoints), allocator ``offer_q`` -0.48 ns. The same commit
turns the repair after global routing on.

Bench
-----

The port_reset run now also releases the port resets of links 3 and 4 with
one ``PORT_CTRL`` write while both links' clocks are stopped, and reads
``FAULT_STATUS`` until both links are marked faulty, with ``WDOG_CLOCK`` from
16 to 79 so that the marks move across the reads (``d425029``). Both
watchdogs start in the same cycle, so a read never shows one link marked
without the other; this catches port 3's monitor reset synchronizer stuck at
1 (a reset released one cycle early). ``signoff run --only
lock,design,bench,coverage,mutants,goals``: mutants 29 of 30 and 20 of 20,
cycles per packet 160.18 and latency 21.95 as before, the twelve runs in
about 16.5 s. The survivor, port 2's ``claim_refused`` never reset, is
cleared by the port's flush at the first core clock edge after any reset,
before any output can read it; a stronger mutant that kept the flag through
the whole reset, built outside the repository, passed all twelve runs. This
is reasoned from the RTL, not proved.

Open
----

- Setup on global routing parasitics: -0.80 ns (TNS -63 ns) with the repair
  after global routing and the lockup bound (trial ``g1``), against -1.80 ns
  in the release pass without them; the slot table's claim registers and
  clock gate enables (the gates clocked about 0.5 ns ahead of their
  registers).
- Detailed routing: 2,292 violations after nine iterations, 2,083 of them in
  the switch strip at the channel mouths, mostly Metal2 shorts; the final
  layout and the complete sign-off of this flow.
- The repair's strings of ``rebuffer`` cells come back after each repair;
  why it builds them was not traced.
- 1,942 cells in the pin channels (floorplan check, pending).
