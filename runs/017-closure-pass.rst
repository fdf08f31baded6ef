017: routing of the flow on main, tree and hold fixes
=====================================================

Pass ``p6`` is ``make signoff`` on a clean clone of ``a5bbeb2`` (12 threads,
``RTR_THREADS=12``, empty HOME): run 015's placement settings (no cell
padding, density 0.55, placement improver on) with the clock tree of trial
``t12`` (``1a67c65``). Trials ran beside it at 3 or 4 threads on ``p6``'s
databases. Pass ``p7`` is the flow of ``44dee32`` (the tree and hold fixes
below) on a clean clone at 3 threads, taken to global routing.

Placement and tree of ``p6``
----------------------------

The repair at placement ended at WNS -0.15 ns, TNS -0.46 ns in the flow's
view, the figures of run 015's ``p3``, as expected from the same settings.
The tree step split 680 clock gates by placement into 2,798, hung 16 SRAM
clock pins on their registers' leaves (11 directly, 5 on buffers of their
own) and put 969 leaves' registers behind delay cells. The builder added
1,292 dummy loads. The tree step's repair inserted 736 hold buffers at the
slow corner, and the fast-corner session 592 more.

Clock trees
-----------

Each tree below was built by the tree step on ``p6``'s placed database and
read by ``scripts/check_clock_tree.tcl`` on the placement estimate at the slow
corner. ``s0`` is the flow of ``a5bbeb2`` on that placement, the tree of
``p6``.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` max (ns)
     - skew (ns)
     - ``tx_clk`` max (ns)
     - SRAM clock pins max (ns)
   * - ``s0``: flow of ``a5bbeb2``
     - 2.722
     - 0.633
     - 2.711
     - 2.506
   * - ``c1``: without dummy loads
     - 2.718
     - 0.624
     - 2.705
     - 2.614
   * - ``s4``: gates on the registers' tree (``-no_insertion_delay``), register buffers sized on the finished tree
     - 2.764
     - 0.558
     - 2.716
     - 2.610
   * - ``s5``: ``s4`` with the tree's cells held in place after sizing
     - 2.702
     - 0.497
     - 2.716
     - 2.465
   * - ``s6``: ``s5`` with buffers on the SRAMs legalized beside them (``-no_obstruction_aware``)
     - 2.582
     - 0.428
     - 2.716
     - 2.466
   * - ``s7`` (``s10``): ``s6`` with a repeater on each root wire (bound 1,300 um)
     - 2.494
     - 0.428
     - 2.629
     - 2.373
   * - ``c2``: ``s10`` without dummy loads, the flow of ``c6bf9b1``
     - 2.484
     - 0.442
     - 2.623
     - 2.356
   * - specification
     - 2.7
     - 0.6
     - 2.7
     - 2.7

Every ``rx_clk`` read at most 1.198 ns in ``s0`` and 1.100 ns in ``c2``.

Four causes were read on the trials' databases:

* The builder takes the split clock gates for macro sinks with an insertion
  delay of their own, so it builds them a tree apart from the registers and
  delays that tree with two ``sg13g2_buf_16`` at its root (0.36 ns), and each
  ``rx_clk`` gate tree with three. ``-no_insertion_delay`` builds one tree.
* The builder's own legalization moved tree buffers that fell on an SRAM to
  the column's west edge, up to 600 um from their loads. The latest registers
  of ``s5`` were behind one at the corner of ``g_bank[7]``'s SRAM (2.70 ns).
  With ``-no_obstruction_aware`` the detailed placement puts them in the
  nearest rows above or below the SRAM.
* ``flow/post_cts.tcl`` chose each register delay cell from a fixed table
  before the SRAM clock pins joined and before legalization, and two later
  steps then moved the tree's cells: the pin channels' clearing
  (``flow/lift_off_macros.tcl``) took leaf buffers that drive bank registers
  to the channel mouths, up to 460 um from their registers, and the
  legalization after the repair moved 299 clock cells by up to 235 um. The
  script now gives every ungated leaf's registers a buffer, sizes it after
  the SRAM pins have joined and the cells are legal (``sg13g2_buf_1`` to
  ``_16``, bypassed, or behind a further ``sg13g2_buf_1``), twice, and then
  holds every clock cell in place.
* The root wires from the south edge run about 1,450 um, just under the
  1,500 um repeater bound of ``1a67c65``; a repeater on each took 0.09 ns off
  both ``core_clk`` and ``tx_clk``.

On pass ``p4``'s placement (cell padding) the same changes read ``core_clk``
2.501 ns and skew 0.399 ns, but ``tx_clk`` stayed at 2.775 ns: its late leaf,
``clkbuf_leaf_212`` at (1,382, 1,591) um, hangs on a branch 864 um away that
the builder chose (trial ``s11``).

With the gates on the registers' tree the remaining skew is the gates' own
delay, 0.15 to 0.33 ns by load: the ends of ``c2`` are two gated leaves
(``clock_gate_copy_533`` with one load early, ``clock_gate_copy_667`` with four
loads over 129 um late). The register buffers add about 780 ``sg13g2_buf_1``
stages on the ungated leaves, which need about 0.25 ns where one buffer gives
0.1 to 0.25 ns.

Setup lost to the hold repair
-----------------------------

Read on ``p6``'s database after global routing and its repairs (slow corner,
placement estimate, ``report_checks`` of 1,000 endpoints): 691 of the 776
``core_clk`` endpoints that missed setup had paths through one hold cell,
``hold65037`` (``sg13g2_dlygate4sd3_1``, 0.665 ns), which drives the output
of ``u_buffer/slot_table/age_enabled`` ahead of its fanout tree. Without its
delay 468 of them would meet. At the fast corner its only reason is the scan
link to ``u_local_port/in_word_data[38]/SCD``, which shares the net with the
slot table's logic::

   Startpoint: u_buffer/slot_table/age_enabled$_DFF_PN0_
   Endpoint: u_local_port/in_word_data[38]$_DFFE_PP_
      1     0.255    1.658 v hold65037/X (sg13g2_dlygate4sd3_1)
      2     0.060    1.718 v fanout54030/X (sg13g2_buf_8)
                     0.003    1.721 v u_local_port/in_word_data[38]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)

The hold repair checks setup only at the corner that its session loads, and
the fast and typical sessions load their own corner alone (run 012), where
these paths have nanoseconds of setup slack. It walks the failing path from
its start and takes the first driver whose net is not held
(read in the resizer's hold repair source), here the register's own output.

The slow sessions before each hold session (the tree step and global
routing) now write the nets whose driver's setup slack at the slow corner is
under 0.8 ns, the delay of the repair's hold cell into one load and a margin
(``flow/setup_critical.tcl``). The hold session holds those nets out of the
repair, after giving each scan input on them that misses hold a buffer of
its own (``flow/hold_corner.tcl``, ``44dee32``). Trial ``h1``, the fast-corner
session on ``p6``'s tree step database (placement estimate, slow corner for
setup):

.. list-table::
   :header-rows: 1

   * - Database
     - setup WNS / TNS (ns)
     - fast hold WNS (ns)
     - hold cells
   * - ``p6`` before the fast session
     - -0.418 / -10.3
     - -0.315
     -
   * - ``p6`` after it (flow of ``a5bbeb2``)
     - -0.867 / -279.4
     - +0.049
     - 592
   * - ``h1`` (12,022 nets held, 39 scan inputs buffered)
     - -0.419 / -11.4
     - +0.049
     - 573 and 39 buffers

A held net whose scan input was not the only miss keeps its hold miss, which
the session's report then shows; on ``h1`` none was left.

Global routing of ``p6``
------------------------

No overflow, with Metal2 at 72.85% of the 35% of its tracks that global
routing may use, Metal3 53.62%, Metal4 43.20% and Metal5 20.76%. The repair
after it inserted 1,218 buffers in 938 nets (808 slew, 368 fanout and 8
capacitance violations), and the setup repair ended at WNS -0.655 ns, TNS
-173.6 ns (900 endpoints) in 1,343 s. Hold after global routing, in sessions
of one corner: fast -0.134 ns (TNS -11.46 ns) before and -0.124 ns (TNS
-0.52 ns) after its repair (6 cells); typical -0.055 ns before and after (2
endpoints).

Detailed routing of ``p6``
--------------------------

Violations after each iteration (12 threads), against ``p3`` (8 threads, run
015) and ``p4`` (12 threads, run 016):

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
     - 8
   * - ``p6``
     - 78,921
     - 37,989
     - 37,941
     - 14,761
     - 10,843
     - 8,386
     - 7,096
     - 6,305
     - 5,259
   * - ``p3``
     - 73,378
     - 32,487
     - 31,956
     - 9,327
     - 6,859
     - 4,944
     - 4,288
     - 3,622
     - 3,019

The router's report after iteration 5 (8,386 violations: Metal2 shorts 3,410
and spacing 1,583, Metal3 shorts 1,505, Metal4 shorts 977) has two
clusters:

* the pin channel mouths, x 1,160 to 1,220 um, as in ``p3`` (about 3,800);
* the slot table's body at x 680 to 840 um, y 1,300 to 1,500 um (4,007),
  on the nets of ``u_buffer/slot_table`` (3,622 name hits) and of fabric port
  2's route unit (1,011).

The cells in that 160 by 200 um box fill 96.8% of it after global routing
(1,421 cells, 15.2 signal pins per 100 um2), against 69.9% in the box below
it (y 1,000 to 1,200 um). The box held 73.5% after global placement, 81.3%
after the repair at placement and 94.8% after the tree step: the slot table
(631 cells), fabric port 2's route unit (217 cells, 5,556 um2), the
assemblers of five ports, 56 clock gate copies, 40 hold cells and 16 dummy
loads. Script run by hand on the databases, not in the repository.

After iteration 8 the router's report held 5,259 violations (Metal2 shorts
2,089 and spacing 1,029, Metal3 shorts 949, Metal4 shorts 594): about 2,300
at the mouths (x 1,160 to 1,220 um) and about 2,800 in the slot table's body
(x 680 to 860 um).

.. figure:: 017-routing-violations.png

   Pass ``p6``: the placement after global routing with the violations left
   after iteration 8. Drawn by ``scripts/layout_picture.py``.

The antenna round found 424 violations and inserted 773 diodes. The
router's incremental run after it read 40,139, 17,791, 16,795, 13,058,
12,069, 11,662, 11,164, 10,815 and 10,599 violations after its iterations 0
to 8, so the round doubled what detailed routing had left, and the final
layout of ``p6`` carries 10,599 routing violations.

Sign-off of ``p6`` was still running when this record was written. Groups
read in the ``make signoff`` log by then: design, size, placement, bench,
coverage, grid, macros, corners, constrained, sdc, exceptions and mutants
pass; antenna fails; parasitics fails (0 of 3); routing fails with 1,723
shorts. Slack, electrical, clocks, gatesim, power, ir, drc, lvs, goals and
record had not reported, nor the own checks and the views, and
``runs/signoff.csv`` is not written by this record's commit.

Trials not carried further
--------------------------

* ``n1``: the mouth keep-out of run 015's trial ``m5`` (fixed
  ``sg13g2_fill_8`` cells 60 um deep in front of each channel mouth) held
  through the tree and global routing and removed only before detailed
  routing. Placed -0.06 ns (TNS -0.11 ns); after global routing 18 overflows
  (Metal2 5, Metal3 13) and setup -0.711 ns. Its detailed routing at 4
  threads beside the pass was stopped at 40% of iteration 0 (33,083
  violations) to free the cores; it gives no verdict.
* A detailed routing of only the nets whose global routes cross a window
  (``p4``'s database, x 1,100 to 1,227 um, y 500 to 800 um, 3,137 nets) took
  12 minutes an iteration at 4 threads and went from 17,343 to 19,824
  violations between its iterations 0 and 1, where the whole design's routing
  fell. It was stopped; it does not stand for the whole routing.

Pass ``p7``
-----------

Synthesis, placement, the tree step and global routing of ``44dee32`` on a
clean clone at 3 threads. Placed -0.15 ns (TNS -0.46 ns), as ``p6``. The
tree step put 1,172 leaves' registers on buffers of their own (775 with a
``sg13g2_buf_1`` stage ahead) and held 7,253 clock cells in place; its
repair inserted 663 hold buffers at the slow corner and ended at setup
-0.196 ns (TNS -99.5 ns, flow's view). The fast session held 11,291 nets,
buffered 1 scan input and inserted 77 hold buffers (``p6``: 592), ending at
+0.051 ns. The boxes 60 um deep in front of the channel mouths held 58.7%
of their area in cells after the tree, against 75.4% in ``p6``: the tree's
leaf buffers and dummy loads no longer stand there. The slot table's box
stayed at 94.2%.

Global routing left no overflow (Metal2 72.56%, Metal3 52.18%, Metal4
42.34%, Metal5 18.64%). The repair inserted 1,156 buffers in 896 nets, and
setup ended at -0.308 ns, TNS -115.9 ns (``p6``: -0.655 / -173.6 ns).

The fast session after global routing then stopped with a floating point
exception inside the resizer's ``insert_buffer`` (``dpl::Opendp::pointOffMacro``)
while buffering a scan input, and buffers made in the database instead left
the parasitics inconsistent for the repair (``EST-0104``). From ``996002a``
the sessions after global routing leave such scan inputs unbuffered. On
``p7``'s database (trial ``h2``) the fast session held 15,219 nets, left one
scan input unbuffered and inserted 29 hold buffers, ending at -0.139 ns
(TNS -0.139 ns, ``g_fabric[2].u_port/transmit/egress[110]/SCD``). ``p7`` was
not taken further.

Other trials
------------

* ``d1``: global placement stopping at 2% overflow instead of 5%, to spread
  the slot table's body. Global placement diverged (``GPL-0305``) with a
  routability inflation of 51.5%.
* ``g2``: global routing of ``p7``'s tree with Metal3 keeping 0.5 of its
  tracks instead of 0.2. Before its repair it left 72 overflows (Metal2 2,
  Metal3 8, Metal4 18, Metal5 44). Stopped.

Not done
--------

Sign-off of ``p6`` had not ended, so no final figure of setup, hold, clocks,
electrical, DRC or LVS is recorded from it. The tree, hold and dummy-load
changes have not been through detailed routing. The ECO stage did not run.
