010: first sign-off report, and the tx_clk divider and slew limit trials
=======================================================================

This run has two parts. ``make signoff`` ran on a clean clone of commit
``cba65c4`` (variant ``base``, 8 threads), from synthesis to GDS, the
complete sign-off command in both modes, the project's own checks and the
hand-off views. Beside it, three variants tried flow changes on databases of
the same pass: ``div`` (the tx_clk divider fenced at the ``core_clk`` pin,
commit ``f127746``), ``stitch`` (scan chains rebalanced, commit ``230c9f8``)
and ``slew`` (a slew limit of 0.75 ns in the flow, commit ``7c30e1f``). The
variants ran the same OpenROAD-flow-scripts steps with 7 or 4 threads, started
from the named database of an earlier stage; the short scripts that read their
timing are not committed. Timing figures of the variants are from estimated
parasitics at the slow corner, in the functional mode with ``scan_en`` at 0,
unless the flow's own log is named.

Pass from a clean clone
-----------------------

.. list-table:: Stages of ``make signoff`` at ``cba65c4``
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 2 min
     - 92,629 instances at placement, before ``repair_design``
   * - floorplan, global placement and scan
     - 8 min
     - 14,921 scan flops in 10 chains of 1,492 or 1,493, 20 lockup latches
   * - repair at placement
     - 11 min
     - 10,894 buffers from ``repair_design``; setup in the flow's own view
       -3.98 ns, TNS -6,882 ns (worst ``scan_out[9]``, a path that only the
       flow times, with ``scan_en`` free)
   * - clock trees and repair
     - 28 min
     - setup -3.97 ns, TNS -3,686 ns (``slot_table/in_claim_ok[11]``); hold
       -3.11 ns after repair (``RSZ-0064``), with 670 hold cells in the
       database (the log reports 333 hold buffers)
   * - global routing
     - 15 min
     - no overflow; Metal2 66.6%, Metal3 56.0%, Metal4 42.8%, Metal5 23.9%
   * - detailed routing
     - 120 min
     - 56,943, 20,234, 19,844 and 960 violations after iterations 0 to 3
       (6 min of pin access, then 23, 19, 19 and 10 min); two antenna rounds
       (96 antenna violations and 197 diodes, then 6 and 12), each followed by
       pin access and four more iterations, left 1,500 and then 1,977
   * - fill, final report and GDS
     - 7 min
     - ``6_final.gds``
   * - sign-off, then own checks and views
     - 66 min for sign-off, about 20 min for the own checks and views
     - below

.. figure:: 010-first-signoff.png

   The routed layout: global routing congestion, from green to dark red, with
   the detailed router's violations marked by crosses. SRAMs are dark red on
   the east side, with their pin channels between the pairs. The picture is
   the flow's final report image ``final_congestion`` of this pass, reduced
   to 560 pixels with ImageMagick's ``convert``.

Detailed routing left 1,977 violations (1,149 shorts, 823 spacing and 5 cut
spacing; 1,685 on Metal2, 175 on Metal3, 77 on Metal4, 35 on Metal5). 1,213 of
them lie in the switch strip at the channel mouths (x 1,100 to 1,240 um),
where the read and write data of all eight banks turn into the channels; the
rest are spread over the logic west of the column, densest where global
routing was most congested.

Sign-off
~~~~~~~~

``signoff run signoff/rtr.toml -j 8`` on the routed database, both modes, at
the slow, typical and fast corners::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  placement    3 of 3 items passed
    PASS  bench        22 of 22 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  grid         7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   1 of 19 items passed
    PASS  corners      12 of 12 items passed
    FAIL  slack        18 of 36 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  constrained  19 of 19 items passed
    FAIL  clocks       26 of 31 items passed
    FAIL  exceptions   2 of 3 items passed
    PASS  sdc          27 of 27 items passed
    FAIL  gatesim      0 of 24 items passed
    FAIL  routing      4 of 14 items passed
    FAIL  lvs          9 of 10 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  drc          3 of 10 items passed
    PASS  goals        2 of 2 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL rtr (not signed off): 18 passed; failed: gatesim, routing, power,
    ir, drc, lvs, slack, clocks, electrical, exceptions, record; not applicable:
    lock, frozen, rebuilt, levels, faults

(``lock`` is not applicable in the clone, which has no locked copy beside it;
the checkout's copy of the locked limits equals it, by ``signoff lock``.)
Figures of the run: 92,962 synthesised cells (85,903 logic cells), 115,404
placed cells and 2,075,124 um\ :sup:`2` of standard cells without fill, 66.5%
of the core with the SRAMs and without fill, 9.87 m of wire, 160.18 cycles per packet and
21.95 cycles of latency, 96.4% line and 93.1% branch coverage, 26 of 30 and
20 of 20 mutants caught.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Figures
   * - ``slack``
     - setup -14.93 ns slow (``slot_table/ack_offered[5]`` to ``ev_eject``;
       5,076 of 30,922 endpoints), -5.25 ns typical, -0.20 ns fast; recovery
       -4.23 ns slow (2,849 of 10,320); hold in ``func`` -2.39 ns slow (927
       endpoints), -1.17 ns typical (1,293), -0.86 ns fast (1,882); hold in
       ``shift`` -6.42 ns slow; ``loc_in_prio`` to ``loc_in_ready`` -0.37 ns
   * - ``electrical``
     - slew over the kit's 2.51 ns on 2,956 pins at the slow corner (worst
       8.79 ns on the core reset synchronizer's output net), capacitance over
       300 fF on 554 pins (worst 802.8 fF), fanout 9 on 4 repair buffers
   * - ``clocks``
     - core_clk registers at the local port's budget up to 1.02 ns from the
       mean arrival (limit 0.5); clock slew up to 0.97 ns at the typical corner
       on 128 pins (limit 0.15)
   * - ``exceptions``
     - the ``set_disable_timing`` at ``constraints/func.sdc:48`` matches
       nothing on the final netlist: it finds the clock multiplexers' test
       inputs through the ``core_clk`` net, which after the tree drives only
       the root buffer
   * - ``gatesim``
     - 0 of 24: every run fails on both netlists from the random and all-ones
       starts; see below
   * - ``power``, ``ir``
     - not computed: the workload run fails on the final netlist
   * - ``routing``
     - 462 rule violations and 112 shorts
   * - ``lvs``
     - 46 shorts between nets
   * - ``drc``
     - 133 violations of the kit's deck: 112 of M2.b (Metal2 spacing), 6
       M3.b, 4 M2.a, 4 M4.b, 4 M5.b, 2 M5.e, 1 V2.b; density was not checked
   * - ``record``
     - no ``runs/signoff.csv``: this pass did not run with ``--record``

The routed setup is 11 ns worse than after the tree's repair on estimated
parasitics. The flow skips timing repair after global routing
(``SKIP_INCREMENTAL_REPAIR``), and the routed nets carry slews that no stage
repaired: the core reset synchronizer's output and the reset copies' fanout
reach 8.8 ns at the slow corner, and 554 drivers carry more than 300 fF.

The gate-level runs (``gatesim``) fail on the synthesised netlist as well as
the final one, with the same messages, so the fault lies before layout. They
start from random register values (``+verilator+rand+reset``) or all ones;
the RTL bench starts from zeros and passes. The first messages come at 0.0 ns,
before any reset, from the link models' receive monitors (valid flit without
``tx_oe``, ack and nack together, last on the low half of a word). The runs
then report GRANT inside a packet and channel switches inside a word, at about
930 ns in ``contention``. Reading ``tb/rtr_link_model.sv`` gave the cause of
these: the receive monitor ran on every rising edge of the forwarded clock
from time 0, was not held off during the first reset, and kept what it took
from the random outputs in its word state (``rx_half``, ``rx_words``), which
the later checks read. From commit ``266929f`` the bench arms the link monitors
at the end of the first reset and clears their word state until then.

``signoff run -D variant=div --only gatesim`` with that bench (on the
synthesised netlist of this pass and the final netlist of ``div``) no longer
shows those messages, but every test still fails on data::

    BENCH FAIL: 1736.2 ns: output 3 delivered packet 33 as bad, but every copy of it entered good
    BENCH FAIL: 1736.2 ns: output 3: bad copy of packet 33 does not end with the inverted crc

The synthesised netlist fails in the same way from a zero start
(``+verilator+rand+reset+0``), while the RTL bench passes and ``equiv`` and
``rtl`` prove the netlists equal to the RTL with ``scan_en`` and
``test_mode`` at 0. The cause is not yet traced; a zero-delay race in the
gate-level simulation at the netlist's clock gates or clock multiplexers is
the first suspect.

The timing of variant ``div`` (below) was read by ``signoff run -D
variant=div --only slack,clocks,electrical`` on its routed database, with the
flow of ``f127746``:

.. list-table:: Sign-off timing, ``base`` against ``div``
   :header-rows: 1

   * - Figure
     - ``base``
     - ``div``
   * - setup, slow corner (ns)
     - -14.93
     - -13.18
   * - hold in ``func``, slow, typical and fast (ns)
     - -2.39, -1.17, -0.86
     - -1.14, -0.87, -0.68
   * - hold endpoints failing at the fast corner
     - 1,882
     - 699
   * - detailed routing violations
     - 1,977
     - 2,170

In ``div``, the one port register far from the mean arrival is the tx_clk
divider itself (3.02 ns at the slow corner), which is clocked from the root
ahead of the tree by design; none of the local port's registers is over the
limit there. Its worst hold path at the slow corner in ``func`` ends on a
scan input (``SCD``) of the slot table, from the divider's output.

Own checks
~~~~~~~~~~

``make own_checks views`` on the same layout (run by hand in the clone while
sign-off ran, and again by ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - views
     - pass: LEF and the three timing models agree
   * - ``hold_typical``
     - fail: 73 loaded drivers have no parasitics in the view SPEF, the
       outputs of clock gates that the tree step's repair cloned with names
       such as ``clone_1_u_buffer/slot_table/_35692_``, which the SPEF reader
       does not find (``STA-1650``)
   * - ``hold_share``
     - fail: 670 cells are named as hold buffers, where the flow's log reports
       333 (``RSZ-0032`` in the tree step), so the check refuses to count them.
       All 670 are ``sg13g2_dlygate4sd3_1`` and already stand in the tree
       step's database (744 in ``div`` against 144 logged, 843 in ``slew``
       against 23), so the log's count is not the number of cells; by
       hand they take about 10,900 um\ :sup:`2`, 0.5% of the standard-cell
       area
   * - ``clock_tree``
     - fail: core_clk 10.15 ns and skew 5.54 ns, tx_clk 15.99 ns and 1.37 ns,
       rx_clk 1.99 to 2.27 ns, SRAM clock pins 6.05 ns (slow corner, view SPEF)
   * - ``scan_shift``
     - pass: ten chains shift on the final netlist (310 s)
   * - ``xprop``
     - pass (81 s)
   * - ``check_floorplan``
     - fail: the scan trace finds no end for chain 9 on the final layout,
       while the scan shift simulation passes it; keep-out 2,706 cells
       (pending); utilization, orientation, column, pins, layers and scan
       enable pass

Sign-off's own clock figures agree that the tree is far off: a clock skew of
10.48 ns and a mean tx_clk arrival of 6.22 ns at the slow corner. The 73
clock gates that ``repair_timing`` cloned after the tree have no tree buffers
below them, which is the likely cause of the latest registers; this was not
yet traced.

What this run leaves open
-------------------------

Every failing check stands in ``signoff/pending``. The next pass from a clean
checkout carries the four flow changes above. Still to do: timing repair after
global routing, clock gates kept from cloning after the tree, the
``set_disable_timing`` of ``constraints/func.sdc`` rewritten on the
multiplexers' own pins, the gate-level data fault, the scan trace of
the floorplan check through hold buffers, the view SPEF's cloned nets, and the
RTL of the slot table's read side, which the setup misses call for.


tx_clk divider at the pin (variant ``div``)
-------------------------------------------

In ``base`` the flow moves the divider and its clock multiplexer to the pin
only before the tree (``flow/pre_cts.tcl`` of ``cba65c4``). Two faults showed
in its database after the tree:

- the tree builder moved the multiplexer's output gate
  ``u_tx_divider/select/_6_`` to (897, 1153) um, about 1,300 um from the pin
  at (617, 0) um;
- the divider had been stitched into a scan chain at its old place, so its
  output carried the scan input of a flop about 1,100 um away: 0.206 pF, and
  1.25 ns from clock to output at the slow corner.

Variant ``div`` fences the six divider cells in a box of 40 by 15 um at the
pin from the floorplan on (``flow/regions.tcl``), so that global placement and
scan stitching see them there, and marks them ``FIRM`` before the tree
(``flow/pre_cts.tcl``). It restarts from ``base``'s database after macro
placement with the flow of ``f127746``. The divider's output then carries
0.008 pF and switches 0.44 ns after its clock.

.. list-table:: After the tree and its repair
   :header-rows: 1

   * - Figure
     - ``base``
     - ``div``
   * - tx_clk arrival at its registers, from the core_clk pin (ns)
     - 5.03 to 5.54
     - 3.15 to 3.61
   * - core_clk arrival at its registers (ns)
     - 2.84 to 3.32
     - 2.84 to 3.36
   * - setup WNS and TNS in the flow's log (ns)
     - -3.97, -3,686
     - -2.42, -1,992
   * - hold WNS after repair in the flow's log (ns)
     - -3.11
     - -0.71
   * - hold cells in the database (the log's ``RSZ-0032`` count)
     - 670 (333)
     - 744 (144)

The arrivals come from the project's clock tree check
(``scripts/check_clock_tree.tcl``) with estimated instead of extracted
parasitics. tx_clk still arrives 0.8 ns after its limit of 2.7 ns, and
core_clk 0.6 ns after it. In both variants the tree builder put a chain of 30
``sg13g2_buf_16`` delay buffers on the ``core_clk`` input of the clock
multiplexer (``u_tx_divider/select/_5_``), which only the test mode uses, and
the clock of one core register in ``div`` passed 20 ``sg13g2_buf_16`` from
the pin, five of them delay buffers.

Scan chain balance (variant ``stitch``)
---------------------------------------

A CI dry run of ``f127746`` failed the floorplan check on the scan item:
chains of 1,468 to 1,520 flip-flops, against 2% and one flop. With the
divider fenced, the chains of ``div`` cut the pclk domain where chains 8 and
9 held only synchroniser first stages, and the stitcher moved those 28 first
stages to chain 7 (``FLW-0737``). From ``230c9f8`` the longest chain then
hands one flip-flop at a time to the shortest, of a domain that both hold and
never a first stage (``flow/scan_stitch.tcl``). Variant ``stitch`` repeated
global placement of ``div`` with the same 7 threads, and so the same moves; 27
flip-flops were then moved back, and the chains had 1,492 or 1,493 flip-flops.
``div`` and its routed database keep the unbalanced chains.

Slew limit in the flow (variant ``slew``)
-----------------------------------------

After the tree in ``div``, the failing paths were full of slow stages. The
kit's Liberty allows 2.5 ns of slew, and ``repair_design`` built fanout trees
of ``sg13g2_buf_1`` with slews of 1.0 to 1.6 ns:

- the worst recovery paths, from the local port's reset synchronizer, ran
  through ten ``sg13g2_buf_1`` in 7.4 ns, 5.1 ns of it in stages slower than
  0.6 ns;
- the failing core_clk paths spent 1 to 4.5 ns in such stages, for example
  ``slot_table/bank_vc[7]`` to ``g_bank[7].bank/write_data_q[11]`` (-2.30 ns),
  with nine buffers taking 5.19 ns.

Variant ``slew`` restarts from the global placement of ``div`` with the flow
of ``7c30e1f``: the flow sets a maximum transition of 0.75 ns, a tenth of the
core period, and runs ``repair_design`` again before setup repair at
placement (``flow/post_resize.tcl``), and sets it again before the tree's
repair (``flow/post_cts.tcl``). Sign-off reads the specification's SDC, which
keeps the kit's limit.

.. list-table:: ``div`` against ``slew``
   :header-rows: 1

   * - Figure
     - ``div``
     - ``slew``
   * - second ``repair_design`` at placement
     - not run
     - 3,119 slew violations, 2,207 cells resized, 3,900 buffers, +3.0% area
   * - placed setup WNS and TNS, ideal clocks (ns)
     - -3.59, -6,035
     - -3.23, -2,401
   * - failing core_clk endpoints, placed
     - over 3,000
     - 2,543
   * - setup WNS and TNS after the tree (ns)
     - -2.43, -3,442
     - -2.28, -2,237
   * - recovery endpoints failing after the tree
     - 266 (worst -1.37 ns)
     - none
   * - hold WNS after the tree's repair (ns)
     - -0.71
     - +0.06
   * - hold cells in the database (the log's ``RSZ-0032`` count)
     - 744 (144)
     - 843 (23)

The worst paths after the tree are still the slot table's read side into the
banks (``slot_table/writing`` or ``busy`` through the allocator to
``g_bank[N].bank/issue_tag`` and ``read_address_q``, 30 to 39 levels and
about 8.4 ns of data path), the bank write data from ``bank_vc`` and
``bank_hot``, and the route units' ``geometry_valid`` and ``header_valid``.
The setup limit of the specification (WNS no worse than -0.375 ns at
placement) is still missed by about 2.9 ns.
