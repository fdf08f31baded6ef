031: setup repair on the routes made again, pass p29
====================================================

Pass ``p28`` (run 030) lost 0.96 ns of setup between the global routing
stage's timing repair (-0.716 ns) and the routes that the stage wrote
(-1.678 ns), and ``route_again``'s routes from scratch read -1.793 ns after
its antenna repair. This run lays out main again (pass ``p29``), finds the
cause of that loss on ``p29``'s stage database and adds a design and setup
repair on the routes made again (``519405d``).

Pass p29
--------

``make signoff`` on a clean clone of ``3b8d92f`` (RTL and flow as ``p28``'s:
``9e56ebd`` with the flow at ``2273a01``) at 14 threads, from synthesis, on a
new machine with no earlier results. ``8d1e4c1`` (own checks beside sign-off)
was pulled into the clone while the pass was placing, and ``519405d`` before
``route_again`` ran a second time (below). Every figure up to the first
iteration of detailed routing equals ``p28``'s, as a pass at a fixed thread
count repeats: placement -0.67 ns (TNS -6.07), the tree -0.352 ns and fast
hold -0.090 -> +0.051 ns, the stage's timing repair -0.716 ns, ``route_again``
-1.678 ns before and -1.793 ns after, the hold sessions' figures, and 100,011
detailed routing violations after iteration 0.

Stage times from the pass's logs (14 threads): synthesis 3 minutes,
floorplan 1, placement 20 (to ``3_5``, 15:07), the tree and its fast hold
session 14 (15:21); the global routing stage ended at 17:06, of which
``pin_access`` took 145 s, the first routing 292 s, ``repair_design``
2,268 s and ``repair_timing`` 3,358 s; ``route_again`` and the four hold
sessions took 16 minutes, and detailed routing started at 17:22. Iteration 0
of detailed routing took about 20 minutes.

Where the 0.96 ns went
----------------------

Slow-corner timing of ``p29``'s database after the stage (copied before
``route_again`` wrote over it), the flow's parasitics on its global routes,
one session by hand: setup -1.678 ns (TNS -391.8), recovery -1.443 ns.

- The worst setup path runs from ``u_buffer/exit_switch/select[49]``
  through its buffer ``wire68205`` (``sg13g2_buf_8``, at x 1,212.5, y
  476.3 um) to eight loads at y 1,058 to 1,323 um, all within x 1,195 to
  1,213 um: the strip just west of the SRAM column (x 1,227 um). The net's
  guides add up to 6,192 um for a box of about 18 by 865 um; it carries
  0.974 pF, its far pin sees 2.85 ns of slew and the wire 1.49 ns of delay,
  and the next inverter another 1.40 ns. After the tree the same buffer
  drove one load (``fanout59957``, y 1,073.5 um); the stage's repairs
  rebuilt the fanout below it.
- The worst recovery path ends on four exit switch registers at y 1,565 to
  1,580 um, whose reset net is driven by ``wire69507`` at y 767 um over
  2,988 um of guides.

Both nets were changed by the stage's repairs, which time a changed net on
an estimate until the incremental routing after them; that routing took
these nets on long detours through the band in front of the SRAM column,
where ``flow/pre_grt.tcl`` keeps more Metal2 and Metal4 back. So the repair's
last figure did not hold once its nets were routed. ``route_again`` routes
them again from scratch, but repaired nothing on the new routes.

Trial ra1 and ``519405d``
-------------------------

``flow/route_again.tcl``'s repair step now runs ``repair_design`` and
``repair_timing -setup`` (``TNS_END_PERCENT`` 10, as the stage) on the new
routes, legalizes as the other sessions do and routes what changed, before
its antenna repair. Trial ra1 on a copy of ``p29``'s stage database (4
threads, in a scratch clone with that change), and ``p29`` with
``519405d`` taken in (14 threads; the same figures):

.. code-block:: text

   setup on the new routes              -1.792 ns (TNS -445.8)
   repair_design                        1 slew, 19 fanout and 1 capacitance violations, 36 buffers on 21 nets (18 s)
   repair_timing                        126 of 1,269 failing endpoints worked on; -0.566 ns (205 s);
                                        109 buffers inserted, 36 removed, 446 cells resized, pins swapped on 117
   after the incremental routing        -0.565 ns (TNS -98.0)
   antenna repair                       348, 88, 11, 2, 0 violations; check_antennas: no net
   setup on the routes after            -0.556 ns (TNS -94.7)
   setup-critical nets                  27,190 (17,626 loads with their own margin)

(``p28`` and ``p29`` without the repair: -1.793 ns, TNS -398.9, after the
antenna repair.) The trial took 17 minutes in all at 4 threads.

Hold sessions on these routes (fast figures with the sessions' added
uncertainty, ``flow/hold_corner.tcl``):

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ns)
     - After (ns)
     - Hold buffers
   * - fast, func
     - -0.358 (1,074 endpoints)
     - -0.080 (TNS -0.529); -0.047 at the end of the repair, before
       legalization and routing, at ``u_buffer/allocator/choice_q[201]`` D
     - about 1,090 (391 held loads and 1 scan input buffered first)
   * - typical, func
     - +0.059
     - +0.059
     - 0
   * - fast, shift
     - -0.269 (74 endpoints)
     - +0.049
     - 84
   * - typical, shift
     - -0.290 (250 endpoints)
     - +0.060
     - 16

Slow-corner setup on the database after the four sessions (one session by
hand, the same parasitics): -0.993 ns (TNS -93.1), against -0.556 ns (TNS
-94.7) after ``route_again``. The worst path, ``g_fabric[2]``'s assembler
``word_ptr[0]`` to ``g_bank[3]``'s ``write_data_q[13]``, passes five
``sg13g2_dlygate4sd3_1`` of the fast session in the entry switch
(``hold74954`` to ``hold74958``, 0.64 to 0.94 ns each at the slow corner).
The sessions hold out a net whose driver lies within 0.8 ns of setup at the
slow corner, one net at a time, so delay cells on several nets of one path
can add up beyond that margin.

Trial h1 ran the fast func session again on trial ra1's database (the same
as ``p29``'s after ``route_again``, 2 threads) with ``-setup_margin`` given to
its hold repair, to see whether the fast corner's setup slack bounds the
delay added along a path:

.. list-table::
   :header-rows: 1

   * - ``-setup_margin`` (ns)
     - Fast hold after the session (ns)
     - Slow setup after it (ns)
   * - 0 (the flow's)
     - -0.080 (TNS -0.529)
     - -1.158 (TNS -93.2)
   * - 2.0
     - -0.080 (TNS -0.529)
     - -1.158 (TNS -93.2)
   * - 3.0
     - -0.080 (TNS -0.534)
     - -1.159 (TNS -93.4)
   * - 3.5
     - -0.353 (TNS -7.169)
     - -1.112 (TNS -93.2)

It does not: below 3.5 ns nothing changes, and at 3.5 ns the repair stops
with hold unmended while the setup path keeps its delay cells. No change to
the flow. (After the three later sessions of ``p29`` slow setup reads -0.993 ns on
the same path, against -1.158 ns after the fast func session of the trial;
the cause of that difference was not looked into.)

Macro diodes after the sessions' legalization: worst 207.47 um from an SRAM
pin, 171 beyond 20 um (``p28``: 231.10 um, 156). Compared with the stage's
database (by hand): of the 171, 156 are FIRM diodes that stayed where the
stage put them, beside gates that the fast session's legalization moved away
(120 ``sg13g2_sdfrbpq_2`` bank read data registers and 27 ``sg13g2_buf_4``
on SRAM outputs among them, up to 257 um); 5 are the diodes that the stage
left to the legalizer (PLACED), which moved with it, up to 207 um from
their SRAM pins in ``g_bank[1]``'s channel; 10 were beyond 20 um already
after the stage.

.. image:: 031-grt-p29.png
   :width: 320
   :alt: Pass p29 after the hold sessions, standard cells grey, SRAMs green

Detailed routing
----------------

Detailed routing of ``p29`` started at 18:05 from the routes of
``route_again`` and the hold sessions (14 threads; a CI dry run shared the
machine until 18:56):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - ``p29`` (``519405d``)
     - 122,050
     - 98,943
     - 94,537
     - 68,547
   * - ``p28`` (no repair in ``route_again``)
     - 100,011
     - not reached
     - not reached
     - not reached
   * - ``p27`` (run 029)
     - 75,278
     - 33,189
     - 33,296
     - 6,734

After iteration 2 the router's table by layer read 47,418 shorts and 17,387
spacing results on Metal2, 15,937 and 926 on Metal3, 8,563 and 1,746 on
Metal4, 2,403 and 117 on Metal5. Iterations 0 to 2 took 25 to 27 minutes each
and iteration 3 about 50. Iteration 4 was running when this was written. Where the violations lie was not read: the router writes its report
only after iteration 5, and the iterations' counts give no places. ``p29``
converges more slowly than ``p24`` (59,411 / 20,452 / 20,560), ``p25`` and
``p27`` did and than trial ``dt`` of run 028, so its detailed routing, finishing stage and sign-off would not end within
this working session.

Not run or not checked
----------------------

- ``p29`` has no final layout, sign-off or own checks when this is written
  (detailed routing, see above); ``p24`` (run 028, ``043d02a`` with the flow
  up to ``cca180d``) stays the last layout through sign-off, before the
  sender window mend.
- The fast func hold session still ends below its own margin (-0.080 ns
  with 0.10 ns of added uncertainty), on allocator ``choice_q`` registers
  behind held nets; not looked into further.
- The hold sessions cost 0.44 ns of setup on one path (above); the held-net
  margin does not bound the delay added along a path. Not mended.
- The fast session's legalization moves gates away from their macro diodes
  (up to 257 um) and moves the five PLACED diodes; no antenna check of a
  final GDS has judged it. Not mended.
- The band in front of ``g_bank[3]`` and ``g_bank[4]``, where detailed
  routing leaves its violations, is unchanged: 1,679 cells (mostly the entry
  switch) in x 1,050 to 1,200 um, y 700 to 950 um of ``p29``'s tree
  database, up to 41.2 signal pins per 100 um2 in a 20 um bin at x 1,180 um,
  y 740 um (analysis by hand, not in the repository).
