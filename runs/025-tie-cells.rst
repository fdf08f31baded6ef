025: shared tie cells, and a buffer removal that stripped the reset trees
=========================================================================

The floorplan check had failed since the port rules were mended: 58.5%
starting utilization on the synthesis of ``0dc525e`` (1,708,203 um2 of cells
at the floorplan, 770,133 um2 of SRAMs, a core of 4,275,795 um2) against 56%
with 2 points either way. The core is fixed by the locked outline, so the area
had to come from the cells.

Tie cells
---------

The platform's tie repair at the floorplan gives every tied pin a tie cell of
its own. On ``p21``'s floorplan (by hand, a script reading the database):

.. list-table::
   :header-rows: 1

   * - Tied pins
     - Cells
   * - ``RESET_B`` of registers without a reset (the kit has no flop without one)
     - 4,601
   * - SRAM test and mask pins (188 a bank)
     - 1,504
   * - ``SCE`` of the clock gates, until the chains are stitched
     - 680
   * - data pins and others
     - 621
   * - total, 7.26 um2 each
     - 7,406 (53,750 um2)

``bc6e7b1`` adds ``flow/tie_share.tcl`` after the platform's repair and before
the scan swap: the pins of one register or one SRAM share a tie cell, up to
the kit's fanout limit of 8, and the cells left without loads go. The floorplan
log of every pass since then reads:

.. code-block:: text

   [INFO FLW-0950] 5710 of 7406 tie cells removed, their pins shared up to 8 per cell

.. list-table:: Floorplan check, same synthesis (``0dc525e``'s RTL)
   :header-rows: 1

   * - Floorplan
     - Cells at the floorplan (um2)
     - Starting utilization
     - Check
   * - ``p21`` (``0dc525e``)
     - 1,708,203
     - 58.5%
     - FAIL
   * - trial and CI dry runs of ``bc6e7b1`` and ``39ea69a``
     - 1,666,762
     - 57.5%
     - PASS

Each bank pin channel now holds 66 tie cells (``p21``: 508) beside its 224
flops. The check still counts the 680 clock gates at the size of a scan flop
(22,206 um2, 0.52 points), which makes its figure higher than the cells'.

Buffer strings removed by name
------------------------------

Pass ``p22`` is ``make signoff`` on a clean clone of ``bc6e7b1``, 14 threads.
Its tree stage read -284.242 ns on the slot table's reset pins after the
removal of the rebuffer strings (``flow/unchain_buffers.tcl``):

.. code-block:: text

   [WARNING STA-0349] instance 'g_fabric\\[2\\].u_port/assembler/rebuffer67943' not found.
   [INFO RSZ-0026] Removed 19219 buffers.
   [INFO FLW-0768] 22 rebuffer cells removed in 1 strings of 4 or more
   [INFO RSZ-0094] Found 18339 endpoints with setup violations.
      0* | ... | -284.242 | -6175.4 | ... | u_buffer/slot_table/claim_dest_d\[2\]$_DFF_PN0_/RESET_B

The names were passed to ``remove_buffers``, whose ``get_cells`` found none of
the 22 under the escaped generate index, and ``remove_buffers`` with no cells
removes every buffer it may, the reset fanout trees among them. ``p21``'s
placement stage had lost 17,323 buffers the same way before its repair, so
the -0.270 ns read there for the eject pick (run 024) came after a rebuild of
every buffer tree. ``ebe70d1`` passes the cells as objects found by
``sta::find_instance`` and checked against the database, and stops the stage
if the instance count falls by anything but their number (``39ea69a`` gives
the two messages IDs of their own). On ``p22``'s placed database a trial with
strings of 2 or more removed 32 of 32, where the old code removed 4 and warned
on 28. ``p22`` was stopped in the tree stage and taken up again from the
resize after placement with ``ebe70d1``; ``39ea69a``, which changes only the
two message IDs, came into its clone during the tree stage.

Pass p22
--------

.. list-table:: Setup in the flow's view, slow corner
   :header-rows: 1

   * - Stage
     - ``p19`` (run 024)
     - ``p22``
   * - synthesis, cell area with the SRAMs (um2)
     - 2,267,929
     - 2,274,503
   * - repair at placement, setup WNS / TNS (ns)
     - -0.472 / -97.2
     - -0.279 / -93.3 (``slot_table/ev_eject``)
   * - tree: setup after its two repairs (ns)
     - -0.950 / -171.5, then -0.917 / -162.1
     - -0.273 / -103.2, then -0.157 / -99.8 (``allocator/offer_q[25]``)
   * - fast hold after the tree, before and after its session (ns)
     - -0.228 to +0.048
     - -0.259 to +0.050 (816 scan inputs buffered)
   * - global routing: overflow, Metal2, wire length, extra iterations, time
     - none, 73.99%, 13.05 m, 24, 432 s
     - none, 72.71%, 12.98 m, 27, 591 s
   * - global routing: design repair
     - 857 buffers on 909 nets, 1,955 s
     - 893 buffers on 940 nets (947 slew, 3 capacitance), 1,322 s
   * - global routing: timing repair, setup WNS / TNS (ns)
     - -2.886 to -2.115 / -743.5 (2,629 endpoints), 2,603 s
     - -2.180 to -0.592 / -134.5 (1,140 endpoints), 2,225 s
   * - global routing: antenna rounds, nets found
     - 409, 213, 21, 8, 1, 1
     - 394, 193, 15, 7, 0 (334 diodes)
   * - hold after global routing, after its sessions (ns)
     - -0.512 fast, -0.343 typical
     - -0.183 fast, -0.127 typical (one endpoint)

The repair after global routing spent 429 of its iterations on
``slot_table/ev_eject``, the eject event to the counters, which ORs
``ack_hit & exception & good`` over the 32 slots behind the answers from the
ports; it is the worst endpoint at the end. The one hold endpoint left after
the sessions is a scan input on a setup-critical net
(``allocator/reading[12]``, SCD), which the fast session leaves alone because
no buffer can be added there after global routing.

Detailed routing of ``p22`` read 58,503, 20,620, 20,768, 1,979, 992, 671,
511, 459 and 348 violations after its nine iterations, the fewest of any pass
(``p17``: 671, ``p19``: 4,148). The antenna check then found 302 nets
(``p17``: 102), the round inserted 544 diodes, and the routing after it read
14,961, 3,452, 2,774, 761, 717, 717, 649, 564 and 551:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 348.
   [INFO GRT-0012] Found 302 antenna violations.
   [INFO GRT-0015] Inserted 544 diodes.
   [INFO DRT-0199]   Number of violations = 14961.
   ...
   [INFO DRT-0199]   Number of violations = 551.

The 551 are 419 shorts and 132 spacing results (317 on Metal2, 110 Metal3, 92
Metal4, 32 Metal5), at x 1,104 to 1,305 um and y 795 to 1,324 um, 458 of them
in x 1,100 to 1,200 um and y 800 to 900 um at the west edge of the SRAM
column, and 507 name an entry switch net (by hand, from
``5_route_drc.rpt``). As in runs 021 and 022, the routing after the antenna
round ends with more violations than before it.

.. image:: 025-route-p22.png
   :width: 320
   :alt: Final layout of pass p22, standard cells grey, SRAMs green, routing violations red

The final database was written. Sign-off was stopped after 19 of its groups
had ended, before DRC, LVS, routing, power and drop; those that had ended
read, from the pass's log:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 246 s
           fail nets: 16 nets break an antenna rule: cfg_wdog_answer[9] on Metal3 at u_counters/_4455_/A1 (ratio 287.96, at most 200.00), ...
   OPEN  electrical   17 of 19 items passed, 618 s
   OPEN  slack        28 of 36 items passed, 621 s
           fail recovery/func/slow_1p08V_125C: -0.43299 ns (at least 0), u_buffer_rst_copy/stage2$_DFF_PN0_/Q to u_buffer/slot_table/sender[406]$_DFFE_PN0P_/RESET_B; 91 of 11060 endpoints miss
           fail setup/func/slow_1p08V_125C: -1.207 ns (at least 0), u_buffer/exit_switch/out_word_valid[13]$_DFF_PN0_/Q to u_local_port/loc_out_data[16]$_DFFE_PN0P_/D; 610 of 35173 endpoints miss, by 194.6 ns in all
           fail hold/func/fast_1p32V_m40C: -0.20183 ns (at least 0), ... to u_buffer/allocator/reading[12]$_DFF_PN0_/SCD; 6 of 34991 endpoints miss
   OPEN  clocks       27 of 31 items passed, 1142 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.65276 ns (at most 0.5), u_local_port/unanswered[3]$_DFF_PN0_/CLK at 3.236, mean 2.583

Design, size, structure, placement, bench, crossings, equiv, coverage, grid,
parasitics, corners, macros, constrained, exceptions and sdc passed. The
antenna group, which passed on ``p17``, fails, and stands in
``signoff/pending`` as ``rtr:antenna``. The setup miss at sign-off is not the
flow's worst endpoint after global routing (``ev_eject``) but the exit switch
to the local port's output data, and the recovery miss on the buffer's reset
copy is new; neither has been looked into.

Pass p19 taken up again
-----------------------

Pass ``p19`` of run 024 (clean clone of ``15c651c``, the RTL before the eject
pick) was taken up again at detailed routing from its database after global
routing and its hold sessions, to read the routing band of ``15c651c`` on a
finished route. Its nine iterations read 75,502, 37,513, 34,791, 12,827,
8,881, 7,042, 5,903, 4,927 and 4,148 violations (``p17``: 58,137, 22,415,
23,173, 3,519, 1,773, 1,251, 1,024, 896, 671). Of the 7,042 listed after
iteration 5, 5,483 are shorts and 1,553 spacing, 4,593 on Metal2, and 6,064
lie in x 1,100 to 1,230 um, y 500 to 1,000 um, at the west edge of the SRAM
column (5,462 of them name an entry switch net), where cells fill 67 to 91% of
the 50 um bins at x 1,150 to 1,200 um and y 650 to 900 um (by hand, from the
report and the database). The antenna check then found 191 nets and inserted
307 diodes, and the routing after it read 22,375, 11,117 and 10,892. The band
does not keep that area routable, and the pass was stopped there, without
sign-off, to give the machine to ``p22``.
Not run
-------

Sign-off of ``p22`` has not run to its end, and no own check or hand-off view
has run on it; ``make signoff`` in its clone starts again at sign-off, since
every stage before it is up to date. The 348 and 551 routing results have not been read in the
layout beyond their positions and nets. No ECO ran on the routed database
(``RTR_ECO_ENABLE`` is 0 while routing leaves violations).
