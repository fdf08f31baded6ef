022: layout and sign-off of the mended port rules; parasitics as sign-off extracts them
=======================================================================================

Flows of this run, each at a pinned thread count with an empty HOME:

* Pass ``p15`` is ``make signoff`` on a clean clone of ``eff19ce`` (the RTL
  with the port rules mended, run 021's flow), 12 threads. It repeated
  ``p14b`` of run 021 figure for figure up to detailed routing and was cut off
  by a restart of the machine in detailed routing, after iteration 3.
* Pass ``p16`` is a clean clone of ``4749f8c``, whose tree is that of
  ``f0a5869`` (views and flow estimates with sign-off's parasitics, below):
  ``make place`` at 8 threads and ``make route`` at 3 threads, stopped by hand
  at the start of detailed routing to judge the flow's new estimates.
* Pass ``p17`` is ``make signoff`` on a clean clone of ``6f138dc`` (the flow
  of ``f0a5869``), 14 threads, on a new machine.

Every figure below was read from these runs' logs and reports, or by
OpenROAD sessions run by hand that are not in the repository (named where
used).

Parasitics of the views and the own checks
------------------------------------------

Run 021's own checks ``hold_typical``, ``clock_tree`` and ``scan_links`` read
the views' SPEFs and disagreed with sign-off on the same layout (typical hold
-0.992 ns against -0.016 ns). The views were extracted with the kit's
per-corner rules (``ihp-sg13g2.*.magic.rules``), which give about three times
the capacitance that sign-off's extraction gives on the same wires: net
``_00_`` of ``p13`` carried 4.72 fF in the slow view and 1.59 fF in
sign-off's slow SPEF. Sign-off's SPEFs of the three corners are one
extraction with the kit's pattern rules (``IHP_rcx_patterns.rules``) and the
technology LEF's cut resistances, with ``C_UNIT`` 1.12, 1 and 0.88 for the
slow, typical and fast corners.

Since ``f0a5869`` the views (``scripts/write_views.tcl``) and the ECO stage
(``flow/eco.tcl``) extract that way and scale every capacitance by the
corner's factor (``adjust_rc``). By hand on ``p13``'s final layout, the slow
view then matched sign-off's slow SPEF net for net (20,000 nets compared,
total capacitance ratio 1.0000), and the own checks read:

.. list-table:: Own checks on ``p13``'s final layout (run 021), by hand
   :header-rows: 1

   * - Check
     - Views of run 021 (magic rules)
     - Views of ``f0a5869``
     - Sign-off on the same layout
   * - ``hold_typical``, func / shift
     - -0.992 ns / not read
     - -0.016 ns / -0.025 ns
     - -0.016 ns / -0.025 ns
   * - ``clock_tree``, core_clk insertion and skew
     - 7.257 ns, 2.005 ns
     - 3.353 ns, 0.732 ns (tx_clk 2.667 ns, rx_clk up to 1.127 ns, SRAM clock pins 3.201 ns)
     - port skew items pass
   * - ``scan_links``, worst hold at slow / typical / fast
     - -1.041 / -0.992 / -0.817 ns
     - +0.159 / +0.082 / -0.025 ns (2 links at fast)
     - shift hold -0.044 ns fast

``hold_typical`` now agrees with sign-off; ``clock_tree`` still fails its
limits of 2.7 ns insertion and 0.6 ns skew, and ``scan_links`` misses at the
fast corner by 0.025 ns, so all three stay in ``signoff/pending``.

The flow's own estimates were fitted to sign-off's typical SPEF
(``flow/layer_rc.tcl``), while the flow's sessions time the slow corner. Since
``f0a5869`` the wire capacitance follows the session's corner
(``RTR_WIRE_CORNER``). On ``p13``'s global routes at the slow corner
(by hand): WNS -0.72 ns and TNS -82.8 ns with the typical capacitance,
-1.23 ns and -525.4 ns with the slow one, against sign-off's -1.241 ns on the
same endpoint (``ev_eject`` of the slot table) after detailed routing.

.. list-table:: Slow-corner setup on the global routes, slow capacitance (by hand)
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - ``p13`` (``f0c4188``, run 021)
     - -1.23
     - -525.4
     - slot table ``ev_eject``
   * - ``p15`` (``eff19ce``)
     - -1.19
     - -1,106
     - slot table ``slot_best[150]``
   * - ``p16`` (``f0a5869``)
     - -1.43
     - -848
     - a split clock gate's enable (``clock_gate_copy_2421/GATE``)

``p15``'s flow read -0.696 ns and -226.7 ns after global routing's repair
with the typical capacitance; the same database read by hand with the typical
capacitance gave -0.82 ns and -430.5 ns, after the hold sessions that follow
the repair. That difference was not looked into.

Stages
------

.. list-table:: Figures by stage (setup in the flow's view, slow corner)
   :header-rows: 1

   * - Stage
     - ``p15`` (``eff19ce``, 12 threads)
     - ``p16`` and ``p17`` (flow of ``f0a5869``)
   * - repair at placement, setup WNS / TNS (ns)
     - -0.472 / -110.3
     - -0.464, then -0.290 / -95.8 after the rebuffer strings are removed
   * - cells moved after that repair: off the SRAMs, out of channels
     - 492, 145
     - 598, 100
   * - check at placement, worst slack (ns)
     - -1.432
     - -1.643 (recovery at the exit switch's ``out_word_valid`` reset pin)
   * - tree: setup after its repair (ns)
     - -0.466 / -125.9
     - -0.537 / -145.5, then -0.536 / -127.2
   * - tree: SRAM clock pins on their registers' leaves
     - 10 of 16
     - 9 of 16
   * - fast hold after the tree, before and after its session (ns)
     - -0.367 to +0.050
     - -0.299 to +0.050 (1,341 scan inputs buffered)
   * - global routing: overflow, Metal2, wire length
     - none, 72.58%, 12.40 m
     - none, 72.95%, 12.53 m
   * - global routing: repair, setup WNS / TNS (ns)
     - -2.145 to -0.696 / -226.7 (typical capacitance)
     - -1.633 to -1.083 / -265.6 (slow capacitance; slot table ``fault[3]``)
   * - global routing: antenna rounds, nets found
     - 451 ... 2
     - 422, 223, 19, 14, 1, 1 (447 diodes)
   * - fast hold after global routing, before and after its session, and typical hold (ns)
     - -0.098 to +0.051, +0.108
     - -0.093 to -0.066, +0.011
   * - detailed routing, violations after iterations 0 to 8
     - 65,089, 36,648, 35,895, 18,957 (cut off)
     - ``p17``: 58,137, 22,415, 23,173, 3,519, 1,773, 1,251, 1,024, 896, 671; 1,067 after the antenna round

``p16`` and ``p17`` ran the same flow at 8, 3 and 14 threads and read the same
figures at every stage that both reached; ``p16`` was stopped before detailed
routing. ``p15`` repeated ``p14b`` of run 021 exactly (same figures at every stage
that both reached), at 12 threads where ``p14b`` ran at 6, so the flow's
results do not depend on the thread count here.

Density at the west edge of the SRAM column
-------------------------------------------

Every routing, DRC and LVS result of run 021's ``p13`` lay at the west edge
of the SRAM column, and the mended RTL's detailed routing converges more
slowly there (``p15``: 18,957 violations after iteration 3 against ``p13``'s
5,363). Cell density on the global-routed databases, in 30 um bins over
x 1,000 to 1,240 um and y 150 to 1,450 um (by hand):

.. list-table:: Bins over 90% cell area at the column's west edge
   :header-rows: 1

   * - Database
     - Bins over 90%
   * - ``p13`` (``f0c4188``)
     - 9
   * - ``p15`` (``eff19ce``)
     - 23
   * - ``p16`` (``f0a5869``)
     - 20

The densest bins lie at x 1,180 to 1,240 um, y 480 to 600 and 780 to 900 um,
at the switch strip's edge against the SRAMs. The strip is sized from the
synthesized area of the switch cells (``flow/regions.tcl``), not from what the
repairs add to it later; no change was made for this in this run.

Detailed routing of ``p17``
---------------------------

With the flow of ``f0a5869`` the mended RTL routes as ``p13``'s RTL did in
run 021 (58,151, 23,071, 22,805, 5,363, 3,250, 2,665, 2,001, 1,363, 1,059),
and ends its nine iterations with fewer violations: 671 against 1,059, where
``p15`` (the flow of ``eff19ce``) stood at 18,957 after iteration 3. Iterations 1
and 2 took about 14 minutes each at 14 threads. Which of ``f0a5869``'s
changes brought this was not separated: the repair after global routing now
works with the slow corner's capacitance and buffers more, and the placement
is the same as ``p16``'s.

The antenna check on the detailed routes then found 102 nets, the round
inserted 150 diodes, and the incremental routing started again at 6,015 and
ended at 1,067 (800 shorts, 267 spacing results; 741 on Metal2, 170 on
Metal3)::

    [INFO DRT-0199]   Number of violations = 671.
    [INFO GRT-0012] Found 102 antenna violations.
    [INFO GRT-0015] Inserted 150 diodes.
    [INFO DRT-0199]   Number of violations = 6015.
    ...
    [INFO DRT-0199]   Number of violations = 1067.

Every one of the 1,067 lies at x 1,170 to 1,242 um, y 536 to 1,344 um, the
west edge of the SRAM column, 449 of them at y 700 to 800 um and 367 at
y 800 to 1,000 um, and their nets are mostly the entry switch's (1,275 of the
net names in the report) and the exit switch's (175). The antenna round again
adds more violations than it removes (671 to 1,067), as in runs 019 and 021.

.. image:: 022-final-p17.png
   :width: 320

``runs/022-final-p17.png``: ``p17``'s final layout, standard cells grey,
SRAMs green, detailed routing's 1,067 violations red.

Sign-off of ``p17``
-------------------

The complete sign-off ran on ``p17``'s final layout (``make signoff``,
``--record``, 3,884 s). 21 groups passed, and routing, drc, lvs, slack,
clocks and electrical are open. It ended SIGNOFF FAIL only because
``signoff/pending`` still listed the antenna group, which passed ("nothing
fails under the pending row rtr:antenna: remove the row"). The row is removed,
and the antenna group run again alone on the same layout with the new list
(``--only antenna``) passes. The figures are in ``runs/signoff.csv``, written
by that run's ``--record``.

.. list-table:: Sign-off of ``p17`` against run 021's ``p13``
   :header-rows: 1

   * - Group
     - ``p13`` (run 021, ``f0c4188``)
     - ``p17`` (``6f138dc``, the mended port rules)
   * - slack, setup in func at the slow corner
     - -1.241 ns, 1,076 endpoints (``reset_q[1]`` to ``ev_eject``)
     - -1.623 ns, 1,563 of 35,497 endpoints, TNS -1,022 ns (``age_enabled`` to ``slot_best[140]``, the slot table's age eject logic)
   * - slack, hold
     - func -0.066 ns fast, -0.016 ns typical; shift -0.044 ns fast, -0.025 ns typical
     - func -0.113 ns fast (15 endpoints), -0.042 ns typical (2), both on a scan input of ``g_fabric[2]``'s assembler check state; shift -0.113 ns fast (33), -0.060 ns typical (12), -0.042 ns slow (2, ``fab4_rx_ack`` to an answer fifo latch)
   * - clocks, clock slew at the typical corner
     - 240.0 ps on 32 of 15,594 pins
     - 165.1 ps on 6 of 15,647 pins (``g_bank[7].bank/index_q[3]``)
   * - electrical, slow corner
     - 4 slew, 5 capacitance pins
     - no slew pin; 3 capacitance pins (``g_bank[6].bank/read_data[3]`` 340.5 fF against 300, SRAM ``B_DOUT[17]`` of ``g_bank[2]`` 71.07 fF against 64), and that register at the typical corner
   * - antenna
     - 9 nets
     - none (the group fails only because ``signoff/pending`` still listed it; the row is removed)
   * - routing
     - 185 shorts
     - 112 shorts; rule results 181 Metal2, 62 Metal3, 8 Metal4, 34 Metal5 shorts and 65, 6, 20, 1 spacing
   * - lvs
     - 39 shorts
     - 52 shorts, among them VDD with entry switch nets
   * - drc
     - 90 results (75 M2.b, 11 M4.b, 4 M3.b)
     - 62 results of the kit's deck (44 M2.b, 10 M4.b, 5 M3.b, 2 M2.a, 1 M5.b), all at the west edge of the SRAM column (x 1,182 to 1,228 um); density not checked
   * - ir
     - VDD 0.13%, VSS 0.18%
     - VDD 0.135%, VSS 0.165%
   * - power
     - 145.1 mW
     - 144.7 mW from the workload's activity
   * - design, size, structure, placement, bench, crossings, equiv, grid, coverage, macros, parasitics, corners, constrained, exceptions, sdc, gatesim, rtl, mutants, goals (bench 160.18 cycles per packet, 21.95 cycles of latency)
     - pass
     - pass

Setup reads 0.38 ns worse than ``p13``'s and 0.54 ns worse than the flow's
view after global routing's repair (-1.083 ns, on ``slot_table/fault[3]``).
The worst path runs from ``age_enabled`` through about 25 cells of the age
eject logic to ``slot_best[140]``, where the repair left strings of
``rebuffer`` cells (``rebuffer68518``, ``rebuffer66226``, ``rebuffer71788``
and others). No repair ran on the routed database.

All 112 routing shorts and 52 LVS shorts lie at the west edge of the SRAM
column, with the router's violations.

Own checks of ``p17``
---------------------

``make own_checks`` on the final layout, with the views extracted as
sign-off extracts:

* ``hold_typical``: func -0.042 ns, shift -0.060 ns, sign-off's own figures
  (pending).
* ``clock_tree``, slow corner: ``core_clk`` insertion 3.149 ns and skew
  0.746 ns, ``tx_clk`` 2.764 ns, the SRAM clock pins 2.958 ns, each
  ``rx_clk`` 1.118 ns or less (pending; limits 2.7, 0.6 and 1.5 ns).
* ``scan_links``: every link meets hold at the slow corner (0.066 ns); 2 links
  miss at the typical (-0.042 ns) and 7 at the fast corner (-0.113 ns)
  (pending).
* ``hold_share`` 0.516%, ``scan_shift`` (10 chains) and ``xprop`` pass.
* ``check_floorplan`` fails its keep-out on the final layout with 20 cells in
  pin channels they do not serve or on an SRAM (``wire62478`` and clock tree
  leaf buffers such as ``clkbuf_leaf_1182_core_clk_root``), put there after
  placement; listed in the README's open items.

Not run or not read
-------------------

* Which of ``f0a5869``'s changes took detailed routing of the mended RTL from
  ``p15``'s 18,957 violations after iteration 3 to ``p17``'s 3,519 was not
  separated by a trial.
* The gap between the flow's view after global routing (-1.083 ns) and
  sign-off (-1.623 ns) was not looked into path by path.
* The density figures of ``p13``, ``p15`` and ``p16`` come from a script run
  by hand that is not in the repository and was lost with the machine it ran
  on; they were not read on ``p17``.
* ``make views`` wrote the hand-off views of ``p17``, and their check
  (``scripts/check_views.py``, the timing models against flat timing on the
  same SPEFs) fails on 9 items: hold on the 150 ``fab*_tx_*`` outputs differs
  by about 15 ns at every corner (``fab1_tx_nack`` at the slow corner: flat
  6.419 ns, model -8.561 ns), hold on 31 ``apb_*`` outputs by up to 0.675 ns
  (``apb_prdata[20]``), hold on ``loc_in_ready`` by up to 0.121 ns and setup on
  11 ``loc_*`` inputs by up to 0.076 ns. The cause was not looked into; the
  15 ns on the forwarded-clock outputs is about two ``tx_clk`` periods.
