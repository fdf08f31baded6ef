024: the age eject search after global routing
==============================================

Pass ``p19`` is ``make signoff`` on a clean clone of ``15c651c``, 14 threads,
an empty HOME, on the machine of runs 022 and 023. Against ``p18`` (run 023)
its RTL has ``7e89855`` (25 of the 56 masked slice register groups a port,
those the reset domain check needs) and ``7a7b6cc`` (the slot table's route
registers and loads no longer wait for the OR of the age eject candidates).
Its flow has one change, ``15c651c``: global routing keeps more Metal2 and
Metal4 tracks back (region adjustments 0.3 and 0.15 on top of the layer
adjustments) in the 50 um band in front of the SRAM column's west edge, where
the detailed routing of ``p17`` and ``p18`` left all of its violations.

The pass was stopped during the fast hold session after global routing,
because the repair there had left setup at -2.115 ns on the age eject search,
which no sizing can mend, and taken up again from the same database while
the change below was reverted. Every figure below was read from the pass's log
unless marked as by hand.

Figures by stage
----------------

.. list-table:: Setup in the flow's view, slow corner
   :header-rows: 1

   * - Stage
     - ``p18`` (run 023)
     - ``p19``
   * - synthesis, cell area with the SRAMs (um2)
     - 2,278,108
     - 2,267,929
   * - repair at placement, setup WNS / TNS (ns)
     - -0.220 / -92.3
     - -0.472 / -97.2 (``slot_table/route_valid[31]``)
   * - tree: setup after its two repairs (ns)
     - -0.314 / -122.8, then -0.163 / -100.2
     - -0.950 / -171.5, then -0.917 / -162.1 (``route_valid[31]``)
   * - fast hold after the tree, before and after its session (ns)
     - -0.342 to +0.024
     - -0.228 to +0.048 (1,101 scan inputs buffered)
   * - global routing: overflow, Metal2, wire length, extra iterations, time
     - none, 74.58%, 12.85 m, 10, 145 s
     - none, 73.99%, 13.05 m, 24, 432 s
   * - global routing: design repair
     - 711 buffers on 779 nets, 346 s
     - 857 buffers on 909 nets (908 slew, 7 capacitance), 1,955 s
   * - global routing: timing repair, setup WNS / TNS (ns)
     - -3.228 to -0.630 / -166.9, 1,047 s
     - -2.886 to -2.115 / -743.5 (2,629 endpoints), 2,603 s
   * - global routing: antenna rounds, nets found
     - 403, 212, 29, 18, 5, 1
     - 409, 213, 21, 8, 1, 1 (372 diodes, 266 jumpers)
   * - fast hold after global routing, before its session (ns)
     - -0.172
     - -0.729 (1,487 endpoints)

The timing repair after global routing spent 1,600 iterations on one
endpoint, ``slot_table/route_valid[31]``, between -2.17 and -2.27 ns, while
the total slack stayed near -777 ns.

The worst path
--------------

A session on the tree's database (``4_cts.odb``) with the band and the
flow's layer settings, global routing and its parasitics at the slow corner,
before any repair (by hand, not in the repository), reads -3.921 ns:

.. code-block:: text

   slot_best[22]/Q (sdfrbpq_2)      6   0.360 pF   1.017 ns
   _32243_ nor2, _32245_ nand3, _32246_ nor2 (0.286 pF, 1.456 ns)
   a21oi, nand2, then nand4 / nor3 pairs to _33042_    about 5.1 ns
   _34615_, _34616_ nor2 to route_valid[31]/D         13.030 arrival
   slack (VIOLATED)                                   -3.921

The start is the "local output alone" compare of one slot inside its eject
candidate term, and the nand4 and nor3 pairs are ``lowest()`` over the 32
candidates, which the area script of ABC maps as a chain. Since ``7a7b6cc``
the route registers' data no longer wait for that search, but ``route_load``
and the clock gates of the route registers still do: 116 of the failing
endpoints in that session start at ``slot_best`` and end at ``route_valid``
bits (16) or at clock gate enables (100). The estimate made for ``7a7b6cc`` on ``p17``'s
sign-off paths (-0.18 ns for the family) had read the gate path through the
mark as passing, which does not hold on ``p19``.

The next families in the same session, before the design repair, start at
the slot table's ``reset_q`` (into the allocator's ``offer_q``,
``present_request``, ``choice_q``, ``waited_q`` and ``grant_nofar``, 340
endpoints, -2.687 ns), ``port_vc`` into the bank write data (22, -2.785 ns),
``writing_q`` into clock gate enables and ``in_word_taken`` (39, -2.668 ns),
the exit switch's ``select`` into the local port (96, -2.172 ns) and
``in_word_taken`` into ``slot_best`` and ``slot_nofar`` (268, -1.684 ns).

A register ahead of the mark
----------------------------

``8093564`` picked the lowest candidate a cycle ahead into a register
(``eject_pick``), and the mark took it only while the slot was still a
candidate, so at most one slot was marked, and only a candidate, one core
cycle later than before. Standalone synthesis of the slot table without wires
at the slow corner (by hand, as in run 023):

.. list-table::
   :header-rows: 1

   * - Path
     - ``15c651c``
     - ``8093564``
   * - eject sources to the route clock gates (ns)
     - 3.442
     - 2.290
   * - any source to the route clock gates (ns)
     - 4.209
     - 3.376
   * - eject sources to the route data (ns)
     - 3.510
     - 3.183
   * - slot table cell area (um2)
     - 381,423
     - 384,326

On ``8093564`` the buffer's unit bench and the bench passed (22 of 22,
160.18 cycles a packet and 21.89 latency), and pytest passed 65 tests. Pass
``p20`` (``make signoff`` on a clean clone of ``8093564``, 14 threads) and
the CI dry run of ``392be95`` then stopped alike in timing-driven global
placement, in the resizer's buffering of the buffer's reset copy, which the
32 new registers load:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin u_buffer_rst_copy/_7_/Y: wire step options empty
   Command exited with non-zero status 1

``49747ad`` reverted the change. The buffer's reset net had 5,073 loads
there against 5,041 in ``p19``, but a reset copy of its own for the slot
table (a trial on a branch, not on main) left that net with 1,770 loads, and
placement stopped the same way, so the load count alone is not the cause.
Holding the outputs of the reset synchronizers and copies (105 nets in the
trial) as dont_touch through global placement, and releasing them before the
scan chains are stitched, let the same trial pass global placement (5 min
22 s) and scan stitching (15,663 flip-flops in 10 chains). ``0dc525e`` puts
that into the flow (``flow/pre_global_place.tcl``,
``flow/post_global_place.tcl``) on top of ``d041046``, which brings the
register ahead of the mark back on main. The resize after placement buffers
the reset nets as before.

``p19`` was taken up again from its global routing database. Its hold
sessions after global routing left -0.512 ns at the fast corner (1,487
endpoints before, 451 hold buffers; 33,541 nets within 0.8 ns of setup are
held) and -0.343 ns at the typical corner. Detailed routing read 75,502
violations after iteration 0 (``p18``: 64,829) before it was stopped to free
the machine for the CI dry runs.

.. figure:: 024-tree-p19.png
   :width: 320

   ``p19`` after the tree: standard cells grey, SRAMs green.

Not run
-------

* The band of ``15c651c`` has not been judged on a finished detailed
  routing.
* ``p19`` has no detailed routing beyond iteration 0 and no sign-off. Its
  database after global routing and the hold sessions is kept outside the
  repository.
* Pass ``p21`` (``make signoff`` on a clean clone of ``0dc525e``, 14
  threads) was started with the change. Its repair at placement left -0.270
  ns (TNS -98.0 ns, worst at ``slot_table/g_bank[7].phase_read_at[5]``; ``p19``:
  -0.472 ns at ``route_valid[31]``), and it was stopped in the tree stage to
  free the machine for the CI dry run. Its databases through detailed
  placement are kept outside the repository.
