028: sign-off of pass p24, hold mends, pass p25
================================================

Pass ``p24`` of run 027 (``make signoff`` on a clean clone of ``043d02a``
with the commits up to ``cca180d`` taken in before global routing, 14
threads) had been stopped in its final report. ``make signoff`` was run
again in the same checkout, which went on from the final report to the
complete sign-off (``--record``, 60 minutes) and the own checks.

Sign-off of p24
---------------

.. code-block:: text

   SIGNOFF FAIL rtr (not signed off): 21 passed; failed: antenna; open: routing, drc, lvs, slack, clocks, electrical
   antenna   0 nets break an antenna rule; fails only on the pending row rtr:antenna, which nothing fails under
   slack     setup/func/slow -1.319 ns, u_buffer/slot_table/bank_hot[24] to u_buffer/g_bank[6].bank/write_address_q[6]; 968 of 35171 endpoints
             hold/func/fast -0.07477 ns, g_fabric[3] control/answer_negative to transmit/tx_nack (core_clk to tx_clk); 27 of 34991 endpoints
             hold/func/slow and hold/func/typ pass
             hold/shift/slow -0.029, typ -0.031, fast -0.042 ns, fab4_rx_ack to g_fabric[4] answer_fifo/_105_/GATE; 3, 5 and 10 endpoints
             recovery/func/slow +0.577 ns (pass)
   clocks    port_skew/func/slow/core_clk 0.478 ns (at most 0.5), u_local_port/in_word_data[63]; pass
             slew/typ 215.9 ps (at most 150) at g_bank[4] write_address_q[6]/CLK; 15 of 15,682 pins
   electrical slew/slow 3 pins (g_bank[2] SRAM B_ADDR[2] 0.715 ns against 0.595); capacitance/slow 6 pins (exit_switch/_4807_/Y 364.9 fF against 300)
   routing   Metal2 spacing 17, Metal3 2, Metal4 1; Metal2 shorts 47, Metal3 3, Metal4 4; 25 shorts
   lvs       12 shorts, among them VDD with u_buffer/entry_switch/net65692
   drc       M2.a 2, M2.b 11, M3.b 2, M4.b 2 (kit's deck), all at x 1,110 to 1,160 um, y 840 to 900 um

Against run 019's ``p10`` (``e1b0ed0``): antennas pass (``p10``: 9 nets); port skew passes;
recovery passes; hold in func is met at the slow and typical corners and
misses by 0.075 ns at the fast one (``p10``: -0.026 ns fast and typical,
-0.004 ns slow), and shift misses by up to 0.042 ns. Setup reads -1.319 ns
(``p10``: -1.764 ns). The routing, DRC and LVS results all lie in the box
in front of the SRAMs of ``g_bank[3]`` and ``g_bank[4]`` where detailed
routing left its 706 violations (run 027).

``antenna_gds`` on ``p24``'s GDS (6 threads, 34 minutes, run by hand while
sign-off ran):

.. code-block:: text

   GDS .../6_final.gds, top rtr_top: 18 markers of the strict deck on 4 gates
     Ant.b_Metal3: 2
     Ant.b_Metal4: 4
     Ant.b_Metal5: 4
     Ant.b_TopMetal1: 4
     Ant.b_TopMetal2: 4
   antenna_gds FAIL: 18 markers

No marker lies at an SRAM pin. The four gates belong to two cells of the slot
table, ``sender[237]`` (Metal3, cumulative ratio 200.5) and ``_28795_``
(Metal4, 200.4), against 200 (``p23``: 196 markers on 44 gates of 19
cells, up to 464.8). ``check_antennas`` in the flow and sign-off's
``antenna`` group find no net on the same layout.

Hold at the fast corner: the flow's view against sign-off's
------------------------------------------------------------

The fast hold session's timing (``flow/hold_corner.tcl`` up to its
repair, on ``p24``'s global routing database after the sessions) against
sign-off at the endpoints that sign-off lists as missing:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - flow (ns)
     - sign-off (ns)
   * - ``g_fabric[3]`` ``transmit/tx_nack`` D (from ``core_clk``)
     - +0.114
     - -0.075
   * - ``g_fabric[3]`` ``transmit/tx_ack`` D
     - +0.136
     - -0.063
   * - ``g_fabric[3]`` ``transmit/tx_last`` D
     - +0.091
     - -0.051
   * - ``g_fabric[2]`` ``transmit/read_ptr_r[0]`` D
     - +0.059
     - -0.032
   * - ``g_fabric[3]`` ``transmit/read_ptr_r[0]`` D
     - +0.056
     - -0.031
   * - ``g_fabric[0]`` ``assembler/in_claim_sender[9]`` SCD
     - +0.056
     - -0.022
   * - ``g_fabric[4]`` ``assembler/channel[1].word[10]`` SCD
     - +0.059
     - -0.014
   * - ``u_local_port/in_word_data[2]`` SCD
     - +0.067
     - -0.012
   * - ``g_fabric[4]`` ``assembler/in_claim_dest[26]`` SCD
     - +0.074
     - -0.004
   * - ``u_local_port/in_claim_sender[29]`` SCD
     - +0.079
     - -0.001

On ``tx_nack`` the session launches 0.111 ns later than sign-off (the core
clock's trunk, ``clkbuf_0_core_clk_root`` 0.243 against 0.195 ns), its data
path takes 0.096 ns longer (the register's output net reads 85 against 46 fF
on the global route) and the capture through the divided clock's own tree
arrives 0.023 ns later. In the same session 182 endpoints read below 0.10
ns, 1,292 below 0.15 ns and 8,862 below 0.20 ns (7,918 of them scan inputs),
so a larger margin for every endpoint would have cost thousands of hold
cells.

``9942702`` gives the fast sessions on global routes 0.10 ns of hold
uncertainty on every clock and 0.25 ns from ``core_clk`` into ``tx_clk``,
against the SDC's 0.05 ns; sign-off reads the SDC. On a copy of ``p24``'s
global routing database the fast session went from -0.146 to +0.047 ns with
307 hold buffers, and slow-corner setup on the global routes read -1.313 ns
before and after (TNS -293.7 and -292.6 ns).

The shift-mode miss at ``fab4_rx_ack`` comes from the receive inputs' minimum
input delay, 0 ns in ``constraints/shift.sdc`` against 2 ns in
``constraints/func.sdc``, so the func sessions see that path with 2 ns more
margin. ``74a77fa`` runs the fast and typical sessions after global routing
once more with the shift constraints (``RTR_SHIFT_SDC``), the setup-critical
nets of func held out as before. On a copy of ``p24``'s global routing
database the fast shift session went from -0.133 to +0.050 ns with 23 hold
buffers, and the typical one then read +0.126 ns with none.

Setup after global routing
--------------------------

``p24``'s repair at global routing ended at -0.699 ns, and sign-off read
-1.319 ns. The flow's view on the global routes stored after the hold
sessions reads -1.313 ns (slow corner, a session by hand), so the loss came
before detailed routing: ``p24``'s fast session found no routes in the
database and routed every net again (``FLW-0773``, 13 overflows on Metal5 at the 0.2 Metal3
adjustment of that pass), and detailed routing followed those routes. The
worst path at sign-off runs from the slot table at (1,060, 442) um through
wire buffers at (1,214, 911) and (1,336, 1,599) um to an XOR at (1,405,
1,588) um and back to ``g_bank[6]``'s write address register; the net
between the two ``sg13g2_buf_8`` carries 512 fF, about three times its
Manhattan length.

On ``p25`` (below) the hold sessions found the stage's routes in the
database and routed only what they changed: the slow-corner view reads
-0.908 ns before them and -0.908 ns after them (TNS -307.8 and -305.7 ns).
Why the database of one pass holds routes and the other's does not was not
looked into.

Routing hot spot
----------------

The box of ``p24``'s routing violations (x 1,108 to 1,184 um, y 743 to 918
um) is the strip in front of the SRAMs of ``g_bank[3]`` and ``g_bank[4]``,
between the mouths of pin channels 1 (y 537 to 650 um) and 2 (y 927 to
1,039 um). On ``p24``'s global routing database it holds 967 cells: 776 entry
switch selector gates (rows of abutting ``sg13g2_nand2_1`` and ``nor2_1``
that build the banks' ``write_data``; 279 serve bank 5 and 209 bank 4, both
through channel 2), 162 repair buffers (63 ``sg13g2_buf_8`` wire buffers)
and 3 write port registers. Cell area in the 40 um next to the column (x
1,160 to 1,200 um) grows from 0.40 after global placement to 0.65 after the
resize, 0.79 after legalization (141 cells moved in, 135 of them pushed west
from the column edge), 0.87 after the tree and 0.88 after global routing.

Cell density alone does not predict the violations: 70 bins of 20 um at
0.85 or more along the column routed clean (stacks of ``sg13g2_buf_8`` at 7
to 15 pins per 100 um2), while the 16 bins with five or more violations
average 0.71 but 22 pins per 100 um2, and their route guides ask for 0.90 of
the Metal2 tracks and 1.16 of Metal3 (0.75 and 0.99 in the clean dense
bins). Global routing's congestion does predict it: after its repairs all 8
overflowing gcells of ``congestion.rpt`` lie in the box.

A placement mend was tried on copies from ``p24``'s database before global
placement (scratch clone, 2 threads; a control without the mend repeated
``p24``'s global placement exactly, same database checksum). A partial
placement blockage stops global placement at its first iteration
(``GPL-0304`` in the ``tx_divider`` fence), so the trials place fixed
``sg13g2_fill_8`` cells in the switch fence on a band 60 um wide at the
column edge in the three gaps between channel mouths and remove them after
global placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``p24``
     - ``ta`` (three gaps, half the sites covered)
     - ``tb`` (the hot gap, 80 um, 80% covered)
   * - cell area at x 1,160 to 1,200 um, after global placement / resize / legalization
     - 0.40 / 0.65 / 0.79
     - 0.23 / 0.47 / 0.52
     - 0.08 / 0.28 / 0.28
   * - pins per 100 um2 there after legalization
     - 22.3
     - 12.9
     - 4.8
   * - setup after the resize, WNS / TNS (ns)
     - -0.279 / -1.6
     - -0.666 / -105.9
     - -0.673 / -128.9
   * - global routing on the legalized placement: overflowing gcells after 5 iterations, in the box
     - 93, 15
     - 36, 1
     - 42, 0

The mend is not in the flow: it costs 0.39 ns of setup at placement, and
whether the tree and global routing's repairs win that back, and whether
the violations leave or only move (``ta``'s early overflow moved to channel
3's mouth), is not known. Trial ``ta`` was taken on through the tree in a
scratch clone (4 threads): the tree's repair left -0.776 ns (``p24``:
-0.273 ns at the same step, -0.157 ns after the stage), and the timing repair
that follows stood at -0.816 ns when the trial was stopped, so the band costs
about 0.6 ns of setup after the tree as well.

Pass p25
--------

``p25`` is ``make signoff`` on a clean clone of ``f3f0064`` at 14 threads,
with ``74a77fa`` taken in before its global routing stage and ``9942702``
before its hold sessions. Its results up to the tree are ``p24``'s, copied
and dated after the clone, since no input of those stages differs between
``cca180d`` and ``9942702`` (the changes are in ``flow/pre_grt.tcl``,
``flow/hold_corner.tcl``, ``flow/flow.mk`` after the tree, and documents);
make then started at global routing.

Global routing's first routing had no overflow after 17 of its 60
iterations (Metal2 at 73.33% of its tracks, Metal3 52.82%). The design repair
added 891 buffers (654 s), the timing repair left setup at -0.912 ns (TNS
-163.0 ns, 549 s), and ``flow/post_grt.tcl`` added 45 hold cells at the SRAM
inputs, sized 48 reset tree buffers and ran three antenna rounds (170, 19 and
4 violations, 291 diodes, 377 jumpers, then none); 32 minutes in all. No
incremental routing left an overflow. The hold sessions found the stage's
routes in the database and routed only what they changed:

.. code-block:: text

   fast, func    -0.300 -> -0.065 ns (518 hold buffers; legalization moved a cell up to 267.8 um)
   typ, func     +0.069 ns, no repair
   fast, shift   -0.275 -> -0.001 ns (142 hold buffers)
   typ, shift    +0.057 ns, no repair

(the fast figures with the sessions' added uncertainty, 0.05 ns over the
SDC's on every clock and 0.20 ns from ``core_clk`` into ``tx_clk``). Setup at
the slow corner on the stored routes read -0.908 ns before the sessions and
-0.908 ns after them (TNS -307.8 and -305.7 ns).

Detailed routing read 1,612,482 route guides (``p24``: 1,259,296) and did
not converge:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``p25`` (stage's routes, routed on incrementally)
     - 81,003
     - 42,598
     - 42,260
     - 17,606
     - 14,550
   * - ``p24`` (routed again from scratch in the fast session)
     - 59,411
     - 20,452
     - 20,560
     - 1,980
     - 829

Iteration 3 alone took 40 minutes, and the run was stopped in iteration 5
(13,206 violations at 90%). ``p23`` and ``p24``, whose fast hold sessions
found no routes in the database and routed the whole design again
(``FLW-0773``), started detailed routing from fresh routes; ``p25`` routed on
the stage's routes throughout.

A full global routing of ``p25``'s database after its hold sessions (a
session by hand, the flow's Tcl, 60 iterations) ends without overflow after
21 iterations with 1,182,448 guides, but reads setup at -1.636 ns (TNS
-689.8 ns) against -0.908 ns on the incremental routes, as ``p24`` lost
setup between its repair (-0.699 ns) and its routes from scratch (-1.313 ns,
sign-off -1.319 ns).

Trial ``dt`` took that database (routed again from scratch, without the
critical nets option) through the flow's detailed routing stage in a scratch
clone, 14 threads, the same stage script and settings:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``dt`` (``p25``'s cells, routed again from scratch)
     - 65,872
     - 26,227
     - 26,046
     - 4,072
     - 2,148
     - 1,435
     - 976
     - 890
   * - ``p24``
     - 59,411
     - 20,452
     - 20,560
     - 1,980
     - 829
     - 312
     - 230
     - 209

Iteration 8 left 837 violations (``p24``: 184). The first antenna round then
found 368 violations and inserted 665 diodes (``p24``: 307 and 581), and
``dt`` was stopped in the routing after that round, to free the machine for
the next pass.

``flow/route_again.tcl`` routes every net again from
scratch after the global routing stage and before the hold sessions, with
the worst 30% of the nets routed first (``-critical_nets_percentage 30``),
repairs antennas on the new routes as ``flow/post_grt.tcl`` does (their
jumpers go with the old routes), and writes the hold sessions' list of
setup-critical nets again. On a copy of ``p25``'s database after the stage
(before its hold sessions), by hand:

.. code-block:: text

   setup on the routes    -0.908 ns (TNS -307.9 ns) before, -1.252 ns (TNS -552.5 ns) after
   global routing         no overflow
   antennas               421, 107, 15, 5, 2 and 1 violations, 229 diodes, then none (check_antennas)
   setup-critical nets    31,897 (30,241 on the stage's routes)
   fast session, func     -0.473 -> -0.231 ns (100 hold buffers), stopped at slot_table/disabled_q[3] D, a held net
   fast session, shift    -0.371 -> -0.187 ns (24 hold buffers), stopped at u_local_port/_1486_ GATE

(the fast figures again with the sessions' added uncertainty). On the
routes from scratch two held nets keep hold misses that the session may
not mend, since their setup at the slow corner is within 0.8 ns; on the
stage's routes ``disabled_q[3]`` had stopped ``p25``'s fast session at
-0.065 ns. Setup loses 0.34 ns on the new routes. Both are the price of
guides that detailed routing can finish; no layout of the flow with
``ebd3719`` has been through detailed routing and sign-off yet.

Pass p26
--------

``p26`` is ``make signoff`` on a clean clone of ``9c5240f`` at 14 threads,
with ``b22ab42`` taken in before detailed routing, started from ``p25``'s
results up to the tree (the flow's changes since are after the tree, and
``RTR_SETUP_CRITICAL_MARGIN`` keeps its value). Its global routing stage
repeated ``p25``'s figures (-0.912 ns after the repair, 76 and 45 hold
cells). ``flow/route_again.tcl`` at 14 threads then routed without overflow,
repaired antennas (385, 108, 8 and 3 violations, then none) and read setup
-0.908 ns before and -1.406 ns after (TNS -310.2 and -533.8 ns; the same
script at 3 threads on the copy above read -1.252 ns), with 31,022
setup-critical nets. Its fast hold session started at -0.922 ns (TNS
-161.0 ns, 1,096 endpoints, against -0.473 ns and 671 on the copy) and
stood at -0.478 ns when this was written, before detailed routing, so
``p26`` has no detailed routing or sign-off here.

Open
----

- No layout of the current flow (``b22ab42``) has a sign-off. ``p25`` was
  stopped in detailed routing, ``dt`` is a trial on a database by hand, and
  ``p26`` had not reached detailed routing.
- Routing from scratch costs setup on the global routes (-0.908 ns before;
  -1.252 ns after at 3 threads on a copy of ``p25``'s database, -1.406 ns
  at 14 threads in ``p26``) and leaves more hold to repair at the fast
  corner (-0.473 and -0.922 ns before the session).
- The routing hot spot in front of ``g_bank[3]`` and ``g_bank[4]``: the
  placement band was not taken in.
- ``antenna_gds`` fails on ``p24`` on two standard cells at 200.4 and 200.5,
  which ``check_antennas`` passes. ``b22ab42`` gives the antenna rounds
  after detailed routing a ratio margin of 5% (``flow/pre_drt.tcl``), not
  yet through a pass.
- Held nets with hold misses after the routing from scratch (above).
