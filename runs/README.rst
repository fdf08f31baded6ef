Runs
====

Each run that decided something has a record in this folder. Timing is the
functional mode at the slow corner (setup) and the fast corner (hold), on
parasitics estimated from global placement with ideal clocks and no scan.
Area is the standard-cell area of the database at the stage reached, without
the eight SRAMs (770,133 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 001-first-placement
     - global placement
     - -10.787
     - -18,817
     - -0.782
     - 0.099
     - not run
     - 1,678,719
   * - 002-overflow
     - global placement
     - -10.054
     - -18,110
     - -0.782
     - 0.049
     - not run
     - 1,681,116
   * - 004-placement
     - repair_design after global placement (diverged)
     - -8.477
     - -20,488
     - -0.782
     - 0.249
     - not run
     - 1,536,196
   * - 006-placement
     - repair_design after global placement
     - -16.287
     - -52,290
     - -0.782
     - 0.050
     - not run
     - 1,577,492
   * - 007-full-pass
     - clock trees and repair; global routing stopped, overflowing
     - -2.414
     - -2,292
     - -2.155
     - 8,155 edges
     - not run
     - 2,065,074
   * - 008-routing-trials
     - global routing trials (w2 to w4) and the second RTL round (p2, after the tree)
     - -2.890 (p2)
     - -2,751 (p2)
     - not read
     - 13,726 edges (w2)
     - not run
     - not read
   * - 009-first-gds
     - global routing without overflow; detailed routing stopped after two iterations (45,050 violations)
     - -4.134
     - -6,671
     - -2.595
     - none
     - not run
     - not read
   * - 010-first-signoff
     - GDS and the complete sign-off, both modes (``base``); trials ``div``, ``stitch`` and ``slew``
     - -14.929 (sign-off, extracted, slow corner)
     - -18,770 (sign-off, extracted)
     - -0.862 (sign-off, fast corner; -2.394 at the slow one)
     - none
     - 133 (kit deck), 1,977 (detailed router)
     - 2,075,124 (routed, without fill)
   * - 011-placed-timing
     - detailed placement of the RTL round (``m3``); trials ``p0``, ``pa``, ``pb``, ``m1``, ``m1n``, ``m2``; tree and global routing of ``p0`` and ``pa``
     - -0.796 (``m3``, placed, ideal clocks)
     - -87.3 (``m3``)
     - -0.537 (``pa`` after the tree, estimated, fast corner)
     - 4,913 (``p0``), 8,332 (``pa``)
     - not run
     - 1,859,943 (``m3``, placed)
   * - 012-placement-legalization
     - release pass (clean clone of ``7e94228``, routing from ``a1f55c9``) through detailed routing, stopped in the antenna rounds; trials ``f1`` to ``f4`` and ``g1``
     - -0.123 (placed, ideal clocks); -1.802 (global routing, slow corner)
     - -0.2 (placed); -476.3 (global routing)
     - +0.050 (after the fast-corner hold step, estimated)
     - none (release pass); 723 (``f1``)
     - 2,292 (detailed router, after nine iterations)
     - 1,860,664 (placed)
   * - 013-baseline
     - clean clone of ``c3b15c9`` through the repairs after global routing; stopped by ``EST-0005`` after the antenna rounds
     - -0.13 (placed, flow's view); -0.336 (global routing)
     - -0.24 (placed); -109.7 (global routing)
     - +0.050 (after the fast-corner hold step, estimated)
     - none (before repair)
     - not run
     - 1,860,664 (placed); 2,172,465 (after the tree)
   * - 014-closure-pass
     - pass ``p1`` (clean clone of ``13032da``, resumed after ``c8f0084`` and ``cd0e536``) to detailed routing; tree trials ``t1`` to ``t3``
     - -0.43 (placed, flow's view); -0.315 (global routing)
     - -0.83 (placed); -119.0 (global routing)
     - +0.047 (after the fast-corner hold step, estimated)
     - none (before repair)
     - see record
     - 1,856,754 (placed); 2,093,580 (after the tree)
   * - 015-closure-pass
     - pass ``p3`` (clean clone of ``c10e9d6``) through detailed routing, stopped in its antenna rounds; ``p2`` to the tree step; tree trial ``t7``; placement trials ``m1`` to ``m5``
     - -0.15 (placed, flow's view); -0.662 (global routing)
     - -0.46 (placed); -154.9 (global routing)
     - +0.049 (after the fast-corner hold step, estimated); -0.015 (fast corner, global routing)
     - none (before repair)
     - 3,019 detailed routing violations after nine iterations
     - 1,856,255 (placed); 2,114,805 (after the tree); 2,137,561 (global routing)
   * - 016-padding-pass
     - pass ``p4`` (clean clone; placement at ``885af09``, from the tree step on ``1a67c65``, 12 threads) into detailed routing, not ended when recorded; tree trials ``t8`` to ``t15``
     - -0.03 (placed, flow's view); -0.590 (global routing)
     - -0.03 (placed); -123.4 (global routing)
     - -0.124 (fast corner, global routing, after its repair); -0.028 (typical)
     - none (before repair)
     - 32,134 detailed routing violations after iteration 5 (``p3``: 4,944)
     - 1,857,969 (placed); 2,110,144 (after the tree); 2,142,195 (global routing)
   * - 017-closure-pass
     - pass ``p6`` (clean clone of ``a5bbeb2``, 12 threads) to a final layout, sign-off not ended when recorded; pass ``p7`` (``44dee32``) to global routing; tree trials ``s0`` to ``s11``, ``c1``, ``c2``; hold trials ``h1``, ``h2``
     - -0.15 (placed); -0.655 (global routing, ``p6``); -0.308 (global routing, ``p7``)
     - -0.46 (placed); -173.6 (``p6``); -115.9 (``p7``)
     - -0.124 (``p6``, fast corner, global routing); -0.139 (``h2``)
     - none (before repair)
     - 5,259 after nine iterations, 10,599 after the antenna round (``p6``)
     - not read
   * - 018-density-pass
     - pass ``p9`` (flow of ``9f60fa0``: placement, tree and global routing at 3 threads from trial ``b2``, the rest at 12) to a final layout and sign-off; pass ``p8`` (``9ce30de``, 12 threads) stopped in detailed routing; trials ``b1``, ``b2``, ``h3``, ``a1``
     - -0.556 (placed, check view); -0.187 (global routing); -1.648 (sign-off, extracted)
     - -3.70 (placed); -102.0 (global routing); -667.2 (sign-off)
     - -0.136 (fast corner, global routing, after its session); -0.202 (sign-off); +0.049 (``h3``)
     - none
     - 2,960 after nine iterations, 6,691 after the antenna round; sign-off 1,145 shorts
     - not read
   * - 019-parasitics-pass
     - pass ``p10`` (clean clone of ``e1b0ed0``, 12 threads) to a final layout and sign-off; trials ``t1`` (tree), ``t2``, ``t3`` (entry switch bands, placement), ``t4`` (fitted parasitics, to global routing)
     - -0.556 (placed, check view); -0.254 (global routing); -1.764 (sign-off, extracted)
     - -3.70 (placed); -102.7 (global routing); -903.2 (sign-off)
     - +0.050 (fast corner, global routing, after its session); -0.026 (sign-off)
     - none
     - 3,867 after nine iterations, 6,709 after the antenna round; sign-off 820 shorts
     - not read
   * - 020-channel-mouths
     - pass ``p12`` (clean clone of ``a847d7e`` from pass ``p11``'s global placement, 12 threads) into detailed routing, not ended when recorded; trials ``t5`` (repair at placement), ``t6`` (tree step of ``a328c27``, to global routing)
     - +0.050 (placed, check view); -1.414 (tree); -0.579 (global routing)
     - 0.000 (placed); -156.1 (tree); -139.6 (global routing)
     - -0.131 (fast corner, global routing, after its session)
     - none
     - 4,049 after five iterations of detailed routing (not ended)
     - not read
   * - 021-port-rules
     - pass ``p13`` (clean clone of ``f0c4188``, 8 threads) to a final layout and sign-off; passes ``p14`` (``0126df8``, stopped at placement) and ``p14b`` (``c7f7251``, from ``p14``'s global placement, 6 threads) of the mended port rules, in detailed routing when recorded
     - ``p13``: -0.277 (placed); -0.285 (tree); -0.354 (global routing); -1.241 (sign-off, extracted). ``p14b``: -0.472 (placed); -0.696 (global routing)
     - ``p13``: -95.2 (placed); -105.7 (tree); -134.7 (global routing); -251.8 (sign-off). ``p14b``: -110.3 (placed); -226.7 (global routing)
     - ``p13``: -0.036 (fast corner, global routing, after its session); -0.066 (sign-off). ``p14b``: +0.051 (global routing)
     - none
     - ``p13``: 1,059 after nine iterations, 1,710 after the antenna round; sign-off 185 shorts
     - not read
   * - 022-mended-layout
     - pass ``p17`` (clean clone of ``6f138dc``, 14 threads) of the mended port rules to a final layout and sign-off; pass ``p15`` (``eff19ce``, 12 threads) cut off in detailed routing by a restart of the machine; pass ``p16`` (``f0a5869``'s flow) stopped before detailed routing; views and flow estimates with sign-off's parasitics (``f0a5869``)
     - -0.290 (placed); -0.536 (tree); -1.083 (global routing, slow capacitance); -1.623 (sign-off, extracted)
     - -95.8 (placed); -127.2 (tree); -265.6 (global routing); -1,022 (sign-off)
     - -0.066 (fast corner, global routing, after its session); -0.113 (sign-off)
     - none
     - 671 after nine iterations, 1,067 after the antenna round; sign-off 112 shorts
     - not read
   * - 023-port-reset-mask
     - pass ``p18`` (clean clone of ``ba71b00``, 14 threads) of the masked port reset, GDS written, stopped in sign-off
     - -0.220 (placed); -0.163 (tree); -0.630 (global routing, slow capacitance); -0.825 (sign-off, extracted)
     - -92.3 (placed); -100.2 (tree); -166.9 (global routing)
     - -0.012 (fast corner, global routing, after its session); -0.032 (sign-off)
     - none
     - 3,769 after nine iterations, 5,932 after the antenna round
     - not read
   * - 024-eject-search
     - pass ``p19`` (clean clone of ``15c651c``, 14 threads), stopped after iteration 0 of detailed routing
     - -0.472 (placed); -0.917 (tree); -2.115 (global routing, slow capacitance)
     - -97.2 (placed); -162.1 (tree); -743.5 (global routing)
     - +0.048 (fast corner, tree, after its session); -0.512 (fast corner, global routing, after its session)
     - none
     - 75,502 after iteration 0
     - not read
   * - 025-tie-cells
     - pass ``p22`` (clean clone of ``bc6e7b1``, from the resize after placement with ``ebe70d1``, 14 threads), routed and finished, sign-off stopped after 19 groups
     - -0.279 (placed); -0.157 (tree); -0.592 (global routing, slow capacitance)
     - -93.3 (placed); -99.8 (tree); -134.5 (global routing)
     - +0.050 (fast corner, tree, after its session); -0.183 (fast corner, global routing, after its session)
     - none
     - 348 after nine iterations, 551 after the antenna round
     - not read
   * - 026-sram-antennas
     - pass ``p23`` (clean clone of ``f6137d4``, from global routing with ``5d4e447``, 14 threads), routed; the final report stopped on 1,378 misoriented diodes, no sign-off
     - -0.279 (placed); -0.157 (tree); -0.916 (global routing, slow capacitance)
     - -93.3 (placed); -99.8 (tree); -158.6 (global routing)
     - +0.050 (fast corner, tree, after its session); +0.004 (fast corner, global routing, after its session)
     - 7
     - 107 after nine iterations, 467 after the antenna round
     - not read
   * - 027-repair-causes
     - pass ``p24`` (clean clone of ``043d02a``, from global routing with ``cca180d``, 14 threads), routed (three antenna rounds), finishing and sign-off not ended when recorded; sign-off's ``slack`` and ``clocks`` on ``p23``'s final layout; trials ``a30``, ``b60``, ``pg``, ``hf``, ``m3_010``, ``it100``
     - -0.279 (placed); -0.157 (tree); -0.699 (global routing, slow capacitance); -1.119 (``p23``, sign-off)
     - -93.3 (placed); -99.8 (tree); -160.6 (global routing)
     - +0.050 (fast corner, tree, after its session); -0.038 (fast corner, global routing, after its session); -0.076 (``p23``, sign-off)
     - none (stage), 13 (fast session's routing after the repairs)
     - 184 after nine iterations, 706 after three antenna rounds
     - not read
   * - 028-signoff-p24
     - sign-off of pass ``p24`` (``cca180d``; ``make signoff`` again in its checkout), SIGNOFF FAIL with 21 groups passed; pass ``p25`` (``9942702``, from ``p24``'s tree, 14 threads), stopped in detailed routing; pass ``p26`` (``9c5240f`` with ``b22ab42``, from the same tree), in its fast hold session when recorded; trials of the hold sessions, of routing from scratch (``dt``) and of a placement band in front of the SRAM column (``ta``, ``tb``, ``tc``)
     - -1.319 (``p24``, sign-off); -0.912 (``p25``, global routing, slow capacitance)
     - -163.0 (``p25``, global routing)
     - -0.075 (``p24``, fast corner, sign-off); -0.065 (``p25``, fast session, with its added uncertainty)
     - none (``p25``)
     - ``p24`` sign-off: 25 shorts, 74 rule results, 17 results of the kit's deck; ``p25``: 14,550 after iteration 4, stopped; ``dt``: 837 after iteration 8
     - not read
   * - 029-clock-routes
     - pass ``p27`` (``fa41918``, from ``p25``'s global routing database, 14 threads): ``route_again`` with the clock nets kept, hold sessions, detailed routing ended with the machine in the rerouting of its first antenna round; trials ``ra2``, ``ra3``, ``ra3a``/``ra3b`` and ``hl1``
     - -0.923 (``p27``, after ``route_again``, slow capacitance)
     - -298.4 (``p27``, after ``route_again``)
     - -0.111 (``p27``, fast session, with its added uncertainty); +0.050 (trial ``hl1``)
     - none (``p27``)
     - ``p27``: 1,466 after iteration 8; 2,505 after iteration 6 of the first antenna round's rerouting
     - not read
   * - 030-window-mend
     - pass ``p28`` (``9e56ebd``, from synthesis, 14 threads) in detailed routing iteration 1 when recorded
     - -0.716 (global routing repair); -1.793 (after ``route_again``)
     - -147.8 (global routing repair); -398.9 (after ``route_again``)
     - -0.083 (fast session, with its added uncertainty)
     - none
     - 100,011 after iteration 0
     - not read
   * - 031-route-repair
     - pass ``p29`` (``3b8d92f``, from synthesis, 14 threads, ``519405d`` taken in before ``route_again``) in detailed routing when recorded; trial ``ra1``
     - -1.678 (the stage's routes); -0.556 (after ``route_again``'s repairs)
     - -391.8 (the stage's routes); -94.7 (after ``route_again``'s repairs)
     - -0.080 (fast session, with its added uncertainty)
     - none
     - 122,050, 98,943, 94,537, 68,547 after iterations 0 to 3
     - not read

History
-------

In run 010, ``make signoff`` on a clean clone of commit ``cba65c4`` took the
RTL of commit ``0a5251e`` from synthesis to a GDS for the first time, ran the
complete sign-off command in both modes (``func`` and ``shift``), the
project's own checks and the hand-off views. The verdict was SIGNOFF FAIL. The
routed design missed setup by 14.9 ns and hold by 2.4 ns in the functional
mode and 6.4 ns in shift, detailed routing stopped with 1,977 violations, the
gate-level simulations failed, and the power and drop checks could not run on
them. Every failing check is listed in ``signoff/pending`` with its figures.

The design is one flat level, ``rtr``, so sign-off's own timing is the flat
timing of the block; there is no hierarchical model to compare it with.

After run 010, the flow changed in four ways, each tried on a database of the
same pass (variants ``div``, ``stitch`` and ``slew`` in the run's record) but
not yet carried from a clean checkout to sign-off:

* the tx_clk divider is fenced at the ``core_clk`` pin from the floorplan on
  and held through the tree (``f127746``): tx_clk arrival 3.61 ns at most
  instead of 5.54 ns, and hold after the tree -0.71 ns instead of -3.11 ns;
* the scan stitcher rebalances chains after it moves synchroniser first
  stages (``230c9f8``);
* the flow holds slews to 0.75 ns and runs ``repair_design`` again at
  placement (``7c30e1f``): placed setup TNS -2,401 ns instead of -6,035 ns,
  and after the tree setup -2.28 ns and hold +0.06 ns (with 843 hold cells
  against 744);
* detailed routing may run nine iterations instead of four (``5bf21f8``),
  since its fourth took the violations from 19,844 to 960.

Run 011 changed the RTL of the paths that failed at placement, which ran 2.5
to 4.4 mm of wire in one cycle: the bank interface, the slot table's claim
stages, the allocator's offer and the fabric ports' outputs to the buffer,
each with the cycle behaviour at the unit's ports kept (the buffer sees a port
reset one core cycle later). The floorplan now fences the allocator at half
the column's height. Placed setup at the slow corner went from -3.23 ns (TNS
-2,343 ns) to -0.80 ns (TNS -87 ns), still 0.42 ns short of the limit, on the
allocator's registers and the slot table's read count. The same run found and
cured the gate-level fault (clock gates on tx_clk flops), fixed the sign-off
``exceptions`` failure and two of the project's own checks, and keeps clock
gates from cloning in the tree step. Global routing of this flow's placements
overflows in the SRAM column (4,913 without the fence, 8,332 with it), where
run 010 routed cleanly; that and the routed figures are the next work.

At RTL freeze the RTL of commit ``0a5251e`` is frozen. The outline (die and
core) and the pin order are in the pin order page, generated from the
floorplan of commit ``269acbe``. Later RTL changes need a reason from a
report, a review or a failing test; those of run 011 have run 010's and their
own placed timing reports as their reason, and change no port of ``rtr_top``.

Run 012 found that the last 0.4 ns at placement came from the flow, not the
RTL: the repair's buffers joined no fence, so detailed placement moved 2,315
of them more than 50 um out of the allocator, switch and receive fences. The
flow now lifts every fence before the repair at placement (``488d02f``),
places the cells of the one pin-to-pin path (``loc_in_prio`` to
``loc_in_ready``, 0.85 ns by the specification) beside their pins, moves cells
that a repair leaves on an SRAM to the side of their nets (``9d9119c``),
removes the setup repair's strings of ``rebuffer`` cells and repairs again
(``584a8d7``), runs its OpenROAD sessions with the slow corner only and
repairs hold at the fast corner in a session of its own (``0db1515``, since
with both corners loaded ``tx_clk`` took the slow latency at the fast corner
and the tree's repair put needless delay chains on core to ``tx_clk`` paths),
and keeps no global routing capacity back on Metal4 and Metal5 and 0.2 on
Metal3 (``7e94228``, ``a1f55c9``). A release pass (``make signoff`` on a clean
clone) placed the design with setup at -0.123 ns (TNS -0.2 ns) at the slow
corner, within the specification's -0.375 ns, and routed it globally without
overflow; on global routing parasitics setup was -1.80 ns (TNS -476 ns). With
the repair after global routing turned on and the scan paths from lockup
latches bounded in the functional SDC (``a1f1783``), the same tree reads -0.80
ns (TNS -63 ns), mostly in the slot table (trial ``g1``). The routed figures
of run 010 were far worse than the estimates after the tree because no repair
ran after global routing and the reset and fanout nets carried slews of up to
8.8 ns there; detailed routing left its violations mostly on Metal2 in the
switch strip at the SRAM channel mouths. Detailed routing of the release pass
ended its nine iterations with 2,292 violations, 2,083 of them in the switch
strip at the channel mouths (mostly Metal2 shorts), and the pass was stopped
in the antenna rounds that follow, so this flow has no final layout or sign-
off yet. Next are routing in the switch strip, setup after global routing (the
slot table's claim registers and clock gate enables) and the complete sign-off
of this flow.
