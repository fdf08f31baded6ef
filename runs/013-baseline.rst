013: baseline pass of the closure flow
======================================

``make signoff`` on a clean clone of ``c3b15c9`` (8 threads, empty HOME),
started as the baseline of the closure work. It stopped in the global
routing step, so it has no final layout and no sign-off report. Its saved
databases up to the tree step gave the figures below, and its stop decided the
change of ``cd0e536``.

.. figure:: 013-baseline.png

   The baseline after the tree step (``4_cts.odb``): standard cells grey, the
   eight SRAMs green in the east column, with their pin channels between the
   pairs. Drawn by ``scripts/layout_picture.py``.

Where it stopped
----------------

The repairs on global routing parasitics ran, and so did the flow's four
rounds of antenna repair (471 diodes, 187 jumpers). The next command then
found no routes::

   [INFO GRT-0015] Inserted 2 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

``estimate_parasitics`` refuses when ``grt::have_routes`` is false, and the
router held no routes once the antenna rounds were done. The flow now routes
again with the stage's arguments when that happens (``flow/pre_grt.tcl``,
``cd0e536``). The hold step after global routing
(``flow/hold_corner.tcl``) reads ``5_1_grt.odb`` back from disk, which holds
no routes either, and takes the same path.

Figures
-------

Setup is the functional mode at the slow corner, in the flow's own view
(slow corner only, 5% derates, propagated clocks after the tree).

.. list-table::
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Note
   * - repair at placement (``3_4``)
     - -0.13
     - -0.24
     - 463 cells moved off the SRAMs
   * - tree step, after its repair
     - -0.535
     - -128.2
     - 385 endpoints, worst ``u_buffer/slot_table/_35016_/GATE``
   * - hold at the fast corner after the tree
     - hold -0.155 to +0.050
     - hold -4.15 to 0
     - 627 hold buffers
   * - global routing, after repair_design and repair_timing
     - -0.336
     - -109.7
     - 353 + 125 buffers, 17 hold buffers

Global routing before the repairs ended without overflow after its extra
iterations, with Metal2 68.42%, Metal3 53.17%, Metal4 36.84% and Metal5
17.98% used. The incremental routing after each repair ended with congestion
(``GRT-0115``), and its one reported edge lay in the switch strip at
x 1,195 um, y 1,030 um (capacity 18, usage 19).

The own clock tree check, on the tree step's database and the flow's
placement estimate at the slow corner (``CHECK_SPEF=placement``, added in
``6cce378``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Limit (ns)
   * - ``core_clk``
     - 13,535
     - 2.774
     - 2.973
     - 3.189
     - 0.415
     - 2.7
   * - ``tx_clk``
     - 873
     - 3.410
     - 3.566
     - 3.647
     - 0.237
     - 2.7
   * - ``rx_clk0`` to ``rx_clk5``
     - 187 each
     - 1.396 to 1.506
     -
     - 1.477 to 1.602
     - 0.063 to 0.096
     - 1.5
   * - SRAM clock pins
     - 16
     - 2.918
     -
     - 3.047
     -
     - 2.7

``test_mode`` is held constant by case analysis in both modes, so the
placement repair left its one net alone: on ``3_place.odb`` it reached 111
pins from its south pin, with up to 15.9 ns of slew at the slow corner. The
flow now repairs that net on its own (``flow/post_resize.tcl``).

Not run
-------

Detailed routing, the final layout, sign-off, the own checks and the views
did not run. The pass was not resumed: the changes of run 014 change the
floorplan, and the next clean-checkout pass is run 014's.
