009: routing out of the pin channels, and the first pass to GDS
===============================================================

Global routing trials
---------------------

Run 008 left global routing overflowing over the SRAMs. Each trial below reads
a database after the clock trees (``4_cts.odb``, ``RTR_SKIP_REPAIR``) of run
008 and runs global routing alone for five iterations with 4 threads
(a short OpenROAD script, not committed), so that one trial takes one to
two minutes.

A count of the nets across each channel mouth of variant ``w4`` (110 um
channels) gave about 250 each. Those are the write data, read data, addresses
and controls of the channel's two banks, the clock branches of their
registers, and about a hundred fanout and repair buffers. The channel's 500
tie cells connect only to their SRAM pins.

.. list-table:: Total global routing overflow after five iterations
   :header-rows: 1

   * - Trial
     - Database
     - Channel
     - Adjustment on Metal2, 3, 4, 5
     - Tree's non-default rule
     - Total overflow
   * - t1
     - ``w4``
     - 110 um
     - 0.5, 0.5, 0.15, 0.15
     - released
     - 1,601
   * - t3
     - ``w4``
     - 110 um
     - 0.3, 0.3, 0.1, 0.05
     - released
     - 11
   * - t4
     - ``w4``
     - 110 um
     - 0.3, 0.3, 0.1, 0.05
     - kept
     - 190
   * - t7
     - ``w4``
     - 110 um
     - 0.3, 0.3, 0.1, 0.05
     - released on nets whose pins span a macro
     - 189
   * - t6
     - ``p2``
     - 70 um
     - 0.3, 0.3, 0.1, 0.05
     - released
     - 4,620
   * - t5
     - ``w2``
     - 70 um
     - 0.3, 0.3, 0.1, 0.05
     - released
     - 5,780

The adjustments of runs 007 and 008 held back half of Metal3 and 15% of Metal5
everywhere, and the channels need all the horizontal tracks they have. With
the lower adjustments, 110 um channels route, and 70 um channels still do not.
In ``t4``, 188 of the 190 overflowing edges were upright over the SRAM column
(x 1,500 to 1,600 um), on clock branches that join leaves in two channels and
cross the SRAMs on Metal4 between the macros' own supply pins. At double
spacing they find no room there. Releasing the rule only on nets whose pins
span a macro (``t7``) did not help, because the bounding boxes of those
branches rarely contain an SRAM, so the flow releases it on every net before
global routing (``flow/pre_grt.tcl``). A trial of region adjustments that
lowered the adjustment inside the channels only failed with ``GRT-0113``
(underflow in reduce) and was dropped.

From commit ``269acbe`` the flow uses 110 um channels (``RTR_CHANNEL_UM``),
the strip at the width of its cells (``RTR_STRIP_UM`` = 0), the adjustments of
``t3`` (``flow/fastroute.tcl``) and ``-allow_congestion`` in global routing,
so that a pass reaches the GDS even if a few edges still overflow.

Timing repair at placement (trial)
----------------------------------

The placed figure that the specification limits is read before any timing
repair, so it shows the unsized fanout trees of ``repair_design``. A trial on
the placed database of ``w4`` ran ``repair_timing -setup -repair_tns 10`` after
``repair_design`` (a short OpenROAD script, not committed, 4 threads), with setup to
``scan_out`` false as in the signed-off functional mode:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Time
   * - after ``repair_design``
     - -11.44
     - -17,512
     - 183 s
   * - after ``repair_timing``, 10% of the endpoints
     - -3.75
     - -6,409
     - 620 s

The worst paths left are the slot table's claim checks
(``claim_sender`` to ``writing``, ``claim_dest`` to ``in_claim_ok``), whose
last gates are four-input NAND and NOR cells driving 0.1 pF of wire across the
slot table with slews near 2 ns, then the bank read addresses and issue tags.
This repair is not yet part of the flow.

Pass from a clean clone
-----------------------

``make signoff`` ran on a clean clone of commit ``269acbe`` with 8 threads,
from synthesis on. It was stopped in detailed routing, so this pass has no
fill, GDS or sign-off report.

.. figure:: 009-first-gds.png

   The clone's database after the clock trees. SRAMs are green, and the four
   pin channels between them hold the bank registers, their tie cells and some
   buffers.

.. list-table:: Stages of the pass
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to detailed placement
     - about 30 min
     - 92,970 cells in the synthesis report; 14,921 scan flops in 10 chains
   * - clock trees and repair
     - 39 min
     - setup -11.63 ns before repair and -4.13 ns after it (4,046 failing
       endpoints, TNS -6,671 ns); hold -2.94 ns before and -2.60 ns after,
       with 187 hold buffers (``RSZ-0064``)
   * - global routing
     - 6 min, after 11 min of pin access
     - no overflow after 9 of 30 extra iterations
   * - detailed routing, iteration 0
     - 52 min
     - 81,724 violations
   * - detailed routing, iteration 1
     - 51 min
     - 45,050 violations

Setup after the tree is worse than in run 007 (-2.41 ns), and repair did not
move the worst endpoint, ``slot_table/in_claim_ok``, whose claim checks are
described under the placement trial above. Hold misses on core_clk to tx_clk
paths into the transmit registers, as in run 007.

Global routing converged for the first time. Detailed routing did not::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0  14874      0    222      0    393      0    240
    Short                0    152  36788    177   5641     12   2019      7    972

After iteration 1, 26,953 shorts and 13,573 spacing violations of the 45,050
were on Metal2. The adjustment of 0.3 on Metal2 let global routing fill it to
60% of its tracks, and the detailed router then found no room there for the
pin access of the cells. The run was stopped during iteration 2.

Variant ``r2`` restarts from the clone's database after the clock trees, with
0.5 on Metal2 (``flow/fastroute.tcl`` of commit ``649b2b6``). The floorplan
step stores the layer adjustments in the database, so ``flow/pre_grt.tcl`` now
sets them again from the script before global routing. Global routing then
left no overflow after 14 iterations, with Metal2 at 306,417 of demand against
391,576 before and the difference taken by Metal4. Its first detailed routing
iteration took 33 min instead of 52 and left 56,515 violations instead of
81,724, with 14,507 shorts on Metal2 instead of 36,788::

    Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
    Metal Spacing        0      0   9865      0    134      0    576      0    507
    Short                0    148  14507    138   4879     20   3151     16   1979

Its second iteration took 29 min and left 21,030 violations, against 45,050
in the clone's run, still 80% of them on Metal2 (9,657 shorts and 7,073
spacing). ``r2`` was stopped in its third iteration.

tx_clk divider at the pin (trial)
---------------------------------

In the database of ``w4`` after the tree, the divider flop and its clock mux
stood near the north edge, about 2,100 um from the ``core_clk`` pin, because
nothing ties them to the pin before the tree is built. A trial moved the five
divider cells next to the pin, legalized them, and then removed the ten delay
buffers that the tree builder had put into the tx_clk tree
(a short OpenROAD script, not committed, with estimated parasitics at the slow corner):

.. list-table:: tx_clk arrival from the core_clk pin, rising edge (ns)
   :header-rows: 1

   * - Database
     - Source latency
     - Latency at the registers
   * - after the tree
     - 3.38 to 3.77
     - 8.20 to 9.78
   * - divider at the pin
     - 2.39 to 2.65
     - 6.73 to 7.99
   * - and no delay buffers
     - 2.39 to 2.65
     - 6.54 to 7.68

The divider's own clock then arrives 0.14 ns after the pin instead of 1.02 ns,
but most of the source latency is left: the mux's NAND gate drives the long
wire to the tree's first buffer, and the tree below it takes 4 to 5 ns. The
divider and mux belong at the pin before the tree is built, with a strong
buffer after the mux, so that the tree builder starts the tx_clk tree there.
This is not yet in the flow.

Checks
------

The floorplan check has a new item, ``scan_enable``: every SCE pin of a scan
flop must reach the ``scan_en`` port through buffers only, which is the proof
behind the false setup path into SCD pins that the flow's functional constraints
use. On the placed database of ``w4`` it passed (0 of 14,921), and on a copy
made by ``tests/cases/check_floorplan_broken.tcl``, with one SCE pin tied low,
it failed on that flop.

A first version of ``constraints/func.sdc`` (commit ``269acbe``) also made SCD
false in the signed-off functional mode. ``signoff run --early`` then failed
``constrained`` (crossings/func: no bound on the paths from core_clk and
tx_clk into rx_clk SCD pins), so from commit ``eb0038d`` sign-off holds
``scan_en`` at 0 by case analysis alone, as before, and ``--early`` passes
again. The flow does not read that branch, so the pass above is not affected.
