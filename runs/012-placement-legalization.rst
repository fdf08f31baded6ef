012: fences lifted before the repair at placement
=================================================

Run 011's placement ``m3`` (RTL of ``c1e7fa6``) missed the specification's
placed setup limit (WNS no worse than -0.375 ns at the slow corner) with
-0.796 ns. This run traced where the last 0.4 ns came from: not from the RTL,
but from the flow's detailed placement, which moved the repair's buffers out
of the floorplan's fences. It changes the flow (``488d02f``) and measures the
result on a clean checkout.

Placed timing is the functional mode at the slow corner with ideal clocks,
scan flip-flops, clock gates, the SDC's 5% derates and uncertainty, on
parasitics estimated from placement (``scripts/timing_classes.tcl`` and
``scripts/timing_classes.py``; the same set-up on the other databases named
below). OpenROAD-flow-scripts ran with 8 threads.

.. figure:: 012-placement-legalization.png

   The clean checkout of ``488d02f`` after detailed placement: standard cells
   grey, the eight SRAMs green in the east column. No fence is outlined,
   since all of them are lifted once global placement has put their cells.
   Drawn by ``scripts/layout_picture.py``.

Where the time went
-------------------

The flow repairs setup at placement (``flow/post_resize.tcl``) before
detailed placement. On ``m3`` the two databases read:

.. list-table:: ``m3``, one database at each step (functional mode, slow corner)
   :header-rows: 1

   * - Step
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - after the repair at placement (``3_4_place_resized``)
     - -0.400
     - -2.0
     - ``loc_in_ready`` (from ``loc_in_prio``); worst register -0.140
   * - legalized (``detailed_placement`` alone, trial)
     - -0.941
     - -120.3
     -
   * - after ``improve_placement`` (``3_5_place_dp``, run 011's figure)
     - -0.796
     - -87.3
     - ``allocator/choice_q``

Comparing each cell's place before and after legalization: 2,315 cells moved
more than 50 um, 4,033 more than 20 um, the furthest 225 um. Of the 4,033,
1,718 were ``sg13g2_buf_1``, 962 ``sg13g2_buf_8``, 508 other buffers and 377
tie cells. The 25 furthest were fanout and wire buffers that the repair had
put in the middle of the allocator fence (x 780 to 875 um, y 750 to 835 um),
moved 200 to 225 um to beyond its edges. Fences are exclusive regions, and a cell that the repair
adds joins no fence, so the legalizer must put it outside every fence. Run
011 lifted the bank channel fences before the repair for that reason, but
kept the allocator, switch strip, receive and divider fences through
detailed placement.

The worst path of the repaired database was the one combinational path from
an input pin to an output pin: ``loc_in_ready`` may follow ``loc_in_prio`` in
the same cycle (interface, ingress of the local port), which leaves 0.85 ns
from pin to pin. Global placement put the select multiplexer and both port
buffers at x 1,337 um, 600 um west of the two pins on the east edge, beside
the port's ready registers; the path took 1.25 ns, 0.7 ns of it in wire.

Changes (``488d02f``)
---------------------

- ``flow/open_channels.tcl``, now sourced from a new ``PRE_RESIZE_TCL``
  (``flow/pre_resize.tcl``): every fence is removed once global placement has
  put its cells (``FLW-0751`` names the 13), before the first repair at
  placement.
- ``flow/place_feedthrough.tcl``: the cells of every constrained path from an
  input port to an output port are moved to the middle of its two pins, 20 um
  inside the core, before the repair (``FLW-0762``, ``FLW-0763``). In this
  design that is the one path above, with three cells.

Result
------

.. list-table:: Placed setup at the slow corner
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``m3`` (run 011)
     - -0.796
     - -87.3
     - not read
   * - ``f1``: ``m3``'s global placement, flow of ``488d02f`` (hooks run after the first ``repair_design``)
     - -0.268
     - -2.2
     - 82
   * - clean checkout of ``488d02f`` (CI dry run, then ``do-3_5_place_dp``)
     - -0.268
     - -2.2
     - 82

The clean checkout (``.ci/run`` with an empty ``HOME``, exit 0) synthesised,
placed and checked the same netlist as ``m3``; its figures equal ``f1``'s to
the last digit. Legalization now moves cells 3.3 um on average and 149 um at
most. Standard-cell area placed: 1,860,099 um\ :sup:`2` (110,158 cells without
taps and SRAMs); utilization 58.0% (floorplan check). Hold at the fast
corner on the same database, ideal clocks, estimated: -0.281 ns, TNS
-73.0 ns; hold is repaired after the tree.

.. list-table:: Endpoint classes of the clean checkout (worst slack, ns)
   :header-rows: 1

   * - Class
     - Worst
     - Failing
   * - slot table ``route_valid``
     - -0.268
     - 2
   * - slot table ``ev_eject``
     - -0.102
     - 1
   * - slot table ``read_count`` (``g_bank[].phase_read_at``)
     - -0.066
     - 24
   * - slot table ``slot_nofar``
     - -0.051
     - 24
   * - slot table ``fault``
     - -0.047
     - 8
   * - allocator ``choice_q``
     - +0.021
     - 0
   * - allocator ``offer_q``
     - -0.016
     - 1

``loc_in_ready`` is no longer among the failing endpoints. The worst path
(``slot_table/age_enabled`` to ``route_valid[9]``) runs through a string of
about 30 ``rebuffer`` cells (``sg13g2_buf_1``, about 0.1 ns each) that the
setup repair left on it. A trial that removed the 69 chained ``rebuffer``
cells of the database (``remove_buffers`` by name) took WNS to -1.473 ns and
TNS to -316.2 ns, so the strings stay; why the repair builds them was not
traced.

After the tree and at global routing (trial ``f1``)
---------------------------------------------------

``f1`` went on through the tree step and global routing (6 threads), with
the flow of ``488d02f`` (the tree step of ``8f90548``). The tree step placed
9 of the 16 SRAM clock pins on their registers' leaves and 7 on buffers of
their own (``FLW-0747``), held 680 clock gates through its repair, and took
5 minutes. Its setup repair ended at -0.702 ns (``g_fabric[2]`` transmit
``crc_flit``, the flow's view). Read with propagated clocks on the tree
step's database, the worst path is -0.855 ns, from ``u_counters``'
``cfg_port_reset[6]``, behind a clock gate and clocked 0.5 ns after the
leaves, through the local port to a clock gate's enable in the slot table.

Global routing overflowed in 723 places (Metal2 120, Metal3 65, Metal4 234,
Metal5 304) against 8,332 for run 011's ``pa``; in 15 minutes. By the
congestion report, 511 of them are in the west end of the column at
x 1,200 to 1,400 um and y 800 to 1,200 um, at the mouth of the pin channel
of banks 4 and 5 and over those SRAMs' west ends, on the exit and entry
switches' nets and the banks' read and write data. Detailed routing was not
tried.

Open
----

- Global routing overflow of 723 at the middle channel's mouth (the
  specification's floorplan allows none).
- Setup after the tree, -0.86 ns with propagated clocks, on paths launched
  from gated configuration registers.
- The repair's strings of ``rebuffer`` cells.
