029: clock routes kept when routing again, pass p27
===================================================

Pass ``p26`` of run 028 ran ``flow/route_again.tcl`` of ``ebd3719`` (every
net routed again from scratch after the global routing stage, the worst 30%
of the nets first), and slow-corner setup on its routes fell from -0.908 to
-1.406 ns (TNS -533.8); the fast hold session then started at -0.922 ns on
1,096 endpoints, where ``p25``'s had started at -0.300 ns on its incremental
routes. This run finds the cause in the clock nets' routes, mends it in
``fa41918`` and lays out main with it (pass ``p27``).

The clock nets' detours
-----------------------

Slow-corner timing (the flow's parasitics, ``flow/layer_rc.tcl``, on global
routes) of two databases of run 028: ``p25``'s database after its global
routing stage, and trial ``dt``'s (``p25``'s with every net routed again
from scratch, no critical nets):

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS at the slow corner (ns)
   * - after the stage
     - -0.908 (``slot_table/ev_eject``)
     - -307.9
     - +0.241
   * - every net routed again
     - -1.636 (``u_local_port/loc_out_data[16]``)
     - -689.9
     - -1.086 (``g_bank[2].bank/write_data_q[14]``)

The worst hold path runs between two write data registers of one bank whose
clocks arrive 1.78 ns apart (2.950 and 4.727 ns). Both clocks pass
``clkbuf_4_7_0_core_clk_root``, whose net ``clknet_4_7_0_core_clk_root``
(eight loads) reads 0.958 pF on the new routes against 0.401 pF before; the
delay from it to the next level of the tree (``clkbuf_7_59__f``, wire and
cell) grew from 0.291 to 1.175 ns. Its guides span about 5.95 mm in all
(Metal5 2.76 mm) against 2.20 mm (Metal5 0.38 mm). Routed again together
with the signal nets, a clock net takes detours around the congestion that the
stage's repairs leave; routed in the stage, before the repairs, it did not.
The two databases' usage by layer differ by 2.5 to 2.9% of each layer's
capacity, the clock nets' share.

Trials on copies of ``p25``'s post-stage database, one thread each:

``ra2``
   Clock nets keep their routes, every signal net marked for rerouting
   between ``global_route -start_incremental`` and ``-end_incremental``
   (one pin of each net disconnected and connected again). The router
   rerouted no net (GRT-0009, 0 nets) on the routes read from the database;
   stopped.
``ra3``
   Only the signal nets handed to the router (``grt::add_net_to_route``),
   routed from scratch in the same arguments: 112,775 nets, no overflow,
   1,166,321 guides, 12,162,866 um; the clock nets' guides unchanged. The
   antenna repair that followed in the same session stopped with a
   segmentation fault (exit 139) in its first legalization, where the router
   held no clock nets.
``ra3a``, ``ra3b``
   The same routing, written back; the antenna repair, checks and
   setup-critical list in a second session on the routes read back: setup
   -0.931 ns on the new routes, antennas 397 / 97 / 23 / 1 / 0 violations
   (188 diodes), setup -0.923 ns (TNS -298.4) after the repair, slow-corner
   hold +0.236 ns; 29,336 setup-critical nets.

``fa41918`` makes ``ra3a`` and ``ra3b`` the flow's two ``route_again``
sessions (``5_1_route_again_route.log``, ``5_1_route_again_repair.log``).
The router does not see the clock wires while it routes the signal nets; the
clock nets' routes stay those of the stage.

Pass p26
--------

Detailed routing of ``p26`` (routes of ``ebd3719``) read 100,198 violations
after iteration 0 (trial ``dt`` 65,872, ``p25`` 81,003). It was stopped in
iteration 1 for ``p27``.

Pass p27
--------

A clean clone of ``fa41918`` with the results of ``p25`` up to the tree and
``p25``'s database after its global routing stage as ``5_1_grt.odb`` (the
stage's inputs are unchanged since: ``p26`` ran the stage again and wrote
the same ``route.guide``, byte for byte), ``make signoff`` at 14 threads.

``route_again``: 112,784 signal nets routed again, 7,991 clock nets keep
their routes, no overflow; setup -0.908 ns before, -0.923 ns (TNS -298.4)
after the antenna repair, the same figures as the one-thread trial.

Hold sessions on these routes (figures with the fast sessions' added
uncertainty, ``flow/hold_corner.tcl``):

.. list-table::
   :header-rows: 1

   * - Session
     - Before (ns)
     - After (ns)
     - Cells
   * - fast, func
     - -0.154 (480 endpoints)
     - -0.111 (TNS -0.229), at ``u_buffer/slot_table/disabled_q[3]`` D
     - 523
   * - typical, func
     - +0.086
     - +0.086
     - 0
   * - fast, shift
     - -0.260 (325 endpoints)
     - +0.038
     - 23
   * - typical, shift
     - +0.131
     - +0.131
     - 0

The macro diodes ended at most 115.64 um from their SRAM pin, 113 of them
legalized beyond 20 um (``p24``: 101.55 um, 104).

A held net's load
-----------------

``u_buffer/slot_table/disabled_q[3]`` D, the fast session's last miss, has
+6.12 ns of setup slack at the slow corner on ``p27``'s global routes. Its
net is held out of the hold repair because the net's driver
(``wire67648``) lies on a path of +0.095 ns through ``u_buffer/_24_`` B.
``flow/setup_critical.tcl`` now also writes the loads on held nets whose own
paths keep the setup margin (``FILE.loads``), and the hold sessions after
global routing give such a load a buffer of its own when it misses the
repair's margin, as they did for scan inputs. This is not in ``p27``.

Trial ``hl1``: the fast func session again on a copy of ``p27``'s database
after its sessions (one thread), with a load list written on it at the slow
corner (29,461 held nets, 17,119 loads on them with the margin of their
own): 18 loads buffered, then 11 hold buffers; -0.111 ns before, +0.050 ns
after (TNS 0). Slow-corner setup on the copy afterwards -0.911 ns (TNS
-289.6) against -0.911 ns (TNS -289.8) before. ``scripts/check_hold_share.tcl``
counts the new ``hold_load_<N>`` cells with the other hold cells.

Detailed routing of p27
-----------------------

Detailed routing started from the routes of ``route_again`` and the hold
sessions (14 threads). Violations after iterations 0 to 8: 75,278 / 33,189
/ 33,296 / 6,734 / 3,624 / 2,605 / 1,899 / 1,780 / 1,466 (``p24``: 184 after
nine iterations; trial ``dt``: 837 after iteration 8). The first antenna
round after it found 155 violations and placed 331 diodes; its rerouting
read 13,342 / 5,015 / 4,667 / 3,138 / 2,826 / 2,603 / 2,505 after its
iterations 0 to 6. The run ended with the machine in the seventh iteration
of that rerouting: ``p27`` has no final layout and no sign-off, and its
databases are gone. ``2273a01`` (the held loads) was never in a pass.

Detailed routing of ``p27`` converged more slowly than that of ``p24``, on
the same placement and tree: the routes of ``route_again`` leave the router
more to repair than the routes of ``p24``'s hold session did. What makes the
difference was not looked into.
