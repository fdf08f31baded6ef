016: cell padding and a shallower clock tree
=============================================

Pass ``p4`` is ``make signoff`` on a clean clone of ``885af09`` (12 threads,
``RTR_THREADS=12``, empty HOME). It carries one site
of cell padding at global placement and at every legalization (``967eedc``,
``885af09``) and, from its tree step on, the clock tree of trial ``t12``
(``1a67c65``). Its synthesis, floorplan and placement ran at ``885af09``; the
tree step and everything after it ran again at ``1a67c65``, whose changes
touch only the tree step (``flow/config.mk`` ``CTS_*``, ``flow/post_cts.tcl``).

Cause: the switch strip's east edge
-----------------------------------

Read on run 015's pass ``p3`` (placement after global routing, and the
report of its detailed routing):

* The violations left by detailed routing stand at x 1,160 to 1,200 um
  (829 in the 20 um bin at 1,180 and 742 at 1,190), in clusters at y 500 to
  660, 840 to 960 and 1,280 to 1,380 um, the mouths of pin channels 1 to 3.
  They are Metal2 shorts (1,399) and spacing (572), Metal3 shorts (409) and
  Metal4 shorts (287). Their nets are mostly the entry switch's own (3,321
  name hits) and the exit switch's (1,225).
* The fences were filled at global placement to 23% (bank channels), 35.1%
  (switches, whose cells are 5.3 sites wide on average), about 50% (receive,
  19.5 sites) and 50.2% (allocator, 8.0 sites); the design's cells average 9.8
  sites.
* The strip's east edge, x 1,200 to 1,220 um, was packed to 85 to 125% along
  the whole column height after the repairs, the tree and global routing. The
  exit switch's area doubles at the resize step (7,878 to 15,194 um2), with 219
  ``wire*`` buffers, and the tree step adds 111 leaf clock buffers there: cells
  whose ideal spot lies over the SRAMs or their channels are legalized to the
  strip's nearest edge.

The flow now pads every cell by one site on each side at global placement
and at every legalization (the flow's stages, the hold sessions and the ECO
stage), with the target density raised to 0.68 so that the padded fences
still fit (``flow/padding.mk``). The padding spreads the switch clusters and
leaves a free site between neighbours for pin access on Metal2. On ``p4``'s
placement the edge column is still about 90% full: the padding adds gaps
between cells rather than moving them off the edge.

Two other settings were tried on the way:

* two sites of padding at density 0.80 (pass ``p5``): the timing-driven
  repair inside global placement stopped (``RSZ-2008``, rebuffering
  ``u_buffer_rst_copy/_7_/Y``), after ``GPL-0302`` warnings. Abandoned.
* one site with the placement improver on: detailed placement stopped on an
  edge spacing violation that the improver left at
  ``u_buffer/g_bank[6].bank/fault_q`` (``DPL-0033``). The improver is off
  (``ENABLE_DPO = 0``, ``885af09``).

Placement of ``p4``
-------------------

The repair at placement ended at WNS -0.03 ns, TNS -0.03 ns at the slow
corner in the flow's view (run 015's ``p3``: -0.15 / -0.46 ns), from the
step's log (``3_4_place_resized.log``)::

   wns max -0.03
   tns max -0.03

Clock trees
-----------

Each tree below was built by the tree step (``do-4_1_cts``, with
``flow/post_cts.tcl`` and its repair) on ``p4``'s placed database, and read
by ``scripts/check_clock_tree.tcl`` on the placement estimate at the slow
corner; the setup figure is the tree step's database before any later hold
step. Trials ran at 3 threads beside the pass.

.. list-table::
   :header-rows: 1

   * - Tree
     - ``core_clk`` max / mean (ns)
     - skew (ns)
     - ``tx_clk`` max (ns)
     - SRAM clock pins max (ns)
     - setup WNS / TNS (ns)
   * - ``p4`` at ``885af09`` (repeaters every 200 um)
     - 3.437 / 3.058
     - 0.844
     - 3.156
     - 3.301
     - -1.233 / -11.2
   * - ``t8``: every 500 um
     - 2.954 / 2.526
     - 0.922
     - 2.913
     - 2.527
     - -0.942 / -14.6
   * - ``t9``: every 800 um
     - 2.821 / 2.443
     - 0.850
     - 3.056
     - 2.512
     - -1.048 / -7.2
   * - ``t10``: 500 um, sinks clustered in two levels
     - 2.841 / 2.532
     - 0.761
     - 2.914
     - 2.552
     - -0.943 / -14.0
   * - ``t11``: 200 um, two levels
     - 3.166 / 2.896
     - 0.733
     - 3.166
     - 2.937
     - -1.231 / -7.2
   * - ``t12``: 500 um, two levels, long clock wires repeated beyond 1,500 um
     - 2.748 / 2.441
     - 0.771
     - 2.778
     - 2.459
     - -0.857 / -13.8
   * - ``t13``: 800 um, two levels, 1,500 um
     - 2.827 / 2.426
     - 0.860
     - 2.994
     - 2.559
     - -1.006 / -6.8
   * - specification
     - 2.7
     - 0.6
     - 2.7
     - 2.7
     -

The tree step logs ``RSZ-0065``: on this kit a repeater only saves delay on
a wire longer than 1,471 um. At 200 um a register's clock passed 18 to 21
cells after the pin, nearly all ``sg13g2_buf_16``, each 0.12 to 0.18 ns with
0.03 to 0.1 pF of load (counted on the tree step's database by tracing each
register's clock net back to the pin), and ``flow/post_cts.tcl`` put 8 to 9 more repeaters on the
trees' upper wires at its 600 um bound. ``t12`` is the flow's tree from
``1a67c65``: 10 to 12 cells after the pin, 0.69 ns less ``core_clk`` insertion, 0.38 ns
less ``tx_clk`` and 0.84 ns less at the SRAM clock pins, and 0.38 ns better
setup before the repair. ``core_clk`` and ``tx_clk`` still miss 2.7 ns by
0.05 and 0.08 ns, and skew misses 0.6 ns.

The skew's ends are bank registers on leaves that ``flow/post_cts.tcl``
delayed to the gated registers' mean arrival. The earliest ``core_clk``
registers (1.977 ns, ``u_buffer/g_bank[2].bank/write_data_q[13]`` and
``g_bank[3].bank/read_data[15]``) each hang alone on a ``sg13g2_buf_2`` delay
cell; the latest (2.748 ns) are six registers of ``g_bank[6]`` at x 1,860 to
1,900 um on one ``sg13g2_buf_2``, ``clock_register_delay_465``. The script
picks a delay cell by its delay listed at a fixed load (0.14 ns for
``sg13g2_buf_2``), not at the leaf's own load, so a cell driving six
registers adds more than it should. Of the 13,535 ``core_clk`` registers,
16 read 2.7 ns or more and 25 less than 2.1 ns.

Trials ``t14`` and ``t15`` chose each leaf's delay cell by timing the leaf
with each candidate in place (``sg13g2_buf_8``, ``_4``, ``_2``, ``_1`` and
``sg13g2_dlygate4sd1_1``), ``t15`` with the parasitics estimated again after
the cells went in. The body of the distribution narrowed (11,344 registers
between 2.4 and 2.6 ns in ``t14``), but the ends moved out: ``core_clk``
3.000 and 3.034 ns, skew 0.915 and 0.950 ns. Read on ``t15``'s database, the
leaf of ``clock_register_delay_467`` (four ``g_bank[6]`` registers over
200 um) arrives at 2.570 ns at the delay cell's input, past the gated mean,
and the ``sg13g2_dlygate4sd1_1`` chosen there gives 3.009 ns where
``sg13g2_buf_8`` would give 2.693 ns; an SRAM clock pin that joined a leaf
after the choice sits behind a ``sg13g2_dlygate4sd1_1`` at 0.494 ns of slew.
The leaves' arrivals move after the choice, when the SRAM clock pins join
and the cells are legalized, so a choice made inside the loop does not hold.
The flow keeps ``t12``'s tree; the per-load choice is not in the flow.

After ``p4``'s tree step at ``1a67c65``, with its repair and the fast-corner
hold step (599 hold buffers), the own check read the same insertion (2.748,
2.774 and 2.459 ns, skew 0.771 ns), every ``rx_clk`` at most 1.245 ns, and
setup -0.540 ns (TNS -21.6 ns) on the placement estimate.

Global routing of ``p4``
------------------------

Global routing left no overflow, with Metal2 at 74.47% of the 35% of its
tracks that it may use, Metal3 55.27%, Metal4 43.84% and Metal5 21.16%.
The repair after it inserted 1,336 buffers in 1,032 nets for 896 slew and 371
fanout violations (979 s), and the setup repair ended at WNS -0.590 ns, TNS
-123.4 ns (426 endpoints, worst ``u_buffer/slot_table/ev_eject``), against
``p3``'s -0.662 / -154.9 ns. Hold in sessions of one corner each: fast corner
-0.137 ns (691 endpoints, TNS -13.85 ns) before and -0.124 ns (TNS -0.83 ns)
after its repair; typical corner -0.073 ns (10 endpoints) before and -0.028 ns
after.

Detailed routing of ``p4``
--------------------------

Detailed routing (12 threads) began at 02:06 after the hold steps. Its
violations after each iteration, against ``p3`` (8 threads, run 015):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - ``p3``
     - 73,378
     - 32,487
     - 31,956
     - 9,327
   * - ``p4``
     - 86,067
     - 54,512
     - 53,853
     - 36,871
   * - ``p4`` elapsed (min)
     - 17
     - 15
     - 14
     - 31

After iteration 3 the report reads::

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Cut Spacing          0      1      0      0      0      0      0
   Metal Spacing     5309      0    477      0    986      0    106
   Short            16570      6   6708      5   4723      5   1975

Iterations 4 and 5 left 33,647 and 32,134 (``p3``: 6,859 and 4,944).
``p4`` converges far more slowly than ``p3``.

The router's report at iteration 5 (``-drc_report_iter_step 5``,
``5_route_drc.rpt-5.rpt``, 15,888 markers) shows where they stand. Nearly all
lie at x 1,100 to 1,220 um (5,654 in the 20 um bin at 1,160, 4,681 at 1,180,
2,504 at 1,140) and y 250 to 950 um; above y 1,000 um there are fewer than
250. Their nets are the entry switch's (20,826 name hits) and the exit
switch's (3,999); 861 markers touch VDD or VSS (402 on Metal2, 378 on
Metal4), the power grid's via stacks. Markers per 20 by 50 um tile, and the
entry switch's share of each tile's area on the database after global
routing (cell area over tile area, in percent), both counted by a short
OpenROAD Python script run by hand, which is not in the repository:

.. list-table:: x 1,100 to 1,200 um
   :header-rows: 1

   * - y (um)
     - markers, five tiles west to east
     - entry switch cells (%)
   * - 850 to 900
     - 2, 66, 263, 586, 602
     - 48, 58, 63, 68, 54
   * - 750 to 800
     - 0, 9, 122, 748, 550
     - 71, 41, 46, 58, 58
   * - 550 to 600
     - 367, 544, 512, 862, 329
     - 36, 39, 50, 52, 31
   * - 300 to 350
     - 1, 5, 49, 466, 803
     - 44, 0, 0, 1, 28

.. figure:: 016-routing-violations.png

   Pass ``p4``: x 900 to 1,500 um, y 100 to 1,500 um after global routing,
   with the markers of detailed routing's iteration 5 (Metal2 red, Metal3
   yellow, Metal4 cyan, Metal5 magenta). Switch cells are blue, the SRAMs
   green. Drawn by ``scripts/layout_picture.py``.

The violations are no longer at the channel mouths only, as in ``p3``, but
fill the body of the entry switch in front of the lower SRAMs, where the
switch's own cells take 40 to 70% of each tile and every bank's write data
is selected from every port's flits. Global routing found no overflow there.

Short scripts of the same kind compared that zone (x 1,100 to 1,220 um, y 250 to 950 um)
with the strip above it (y 1,000 to 1,400 um), which has few violations:

.. list-table:: ``p4`` after global routing
   :header-rows: 1

   * - Zone
     - cells (entry switch)
     - cell area
     - signal pins per 100 um2
     - global routing guides per gcell, Metal2 / 3 / 4 / 5
   * - entry switch body
     - 4,723 (3,333)
     - 65%
     - 16.1
     - 16.8 / 19.6 / 21.3 / 10.3
   * - strip above
     - 2,370 (521)
     - 58%
     - 16.0
     - 16.5 / 17.6 / 17.7 / 10.1

Pin density and global routing demand differ little between the two; the
zone's cells are mostly ``sg13g2_nand2_1`` (2,113) and ``sg13g2_nor2_1``
(515), with 408 ``sg13g2_buf_8`` and 112 ``sg13g2_buf_16``. So neither
figure explains the difference, and the cause in the entry switch's body is
not found yet. The tiles were not read on ``p3``'s database in this way, so
how much of the change comes from the padding is not measured; ``p4`` also
differs from ``p3`` in the placement improver (off), the tree of ``1a67c65``
and 12 threads instead of 8.

The markers name 3,086 signal nets. Read on the same database by a script run
by hand, their median
fanout is 1 (7 at the 90th percentile) and their median half-perimeter 133 um
(514 um at the 90th percentile, 1,557 um at most): mostly two-pin nets of
over 100 um between the switch's gates, driven (counted by marker) by
``sg13g2_buf_1`` (7,644), ``sg13g2_nand2_1`` (6,908) and ``sg13g2_buf_8``
(6,673) and ending mostly on ``sg13g2_nand2_1`` (3,611 pins). The switch's
gate trees are thus spread over hundreds of um rather than placed together,
and their long wires cross its body; why the detailed router cannot fit them
where the global router did is the open question. Next are a detailed
routing of run 015's placement with ``t12``'s tree, to separate the padding
from the rest, and the placement of the switch's gate trees.

This record was written while ``p4`` was in its iteration 6, at 04:45; the
pass goes on, but at about 25 min an iteration it cannot reach sign-off
within this working session, and its later figures are not in this record.

.. figure:: 016-global-routing.png

   Pass ``p4`` after global routing and its repairs, standard cells grey,
   switch cells blue, SRAMs green. Drawn by ``scripts/layout_picture.py``.

CI
--

The CI dry run (``.ci/run`` on a clean clone, ``env -i`` with PATH, HOME and
CI only) of ``885af09`` stopped in its Python tests: the view check read the
kit's path from ``PDK_ROOT``, which a bare environment lacks
(``KeyError('PDK_ROOT')``, 3 tests). The sign-off makefile now defaults it to
the kit's install path (``c120d5a``); the CI dry run of ``c120d5a`` passed in
1,406 s.

Not run
-------

No final layout was written, so sign-off, the own checks on the final layout,
the views, gate-level simulation, power and drop did not run, and
``runs/signoff.csv`` stays empty.

The padding is off again by default, at run 015's density of 0.55 with the
placement improver on (``flow/padding.mk``), since the one routing that has
tried it converged far more slowly; ``RTR_CELL_PAD=1`` gives ``p4``'s
placement. The flow on main therefore places as run 015's ``p3`` did, with
``t12``'s tree; that combination has not been routed. The CI dry run of
``22bfcee`` (1,393 s, pass) placed at WNS -0.15 ns, TNS -0.46 ns, ``p3``'s
figures.
