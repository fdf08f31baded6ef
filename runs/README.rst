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
