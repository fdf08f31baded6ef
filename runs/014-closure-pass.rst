014: first closure pass and tree trials
=======================================

``make signoff`` on a clean clone of ``13032da`` (pass ``p1``, 8 threads,
empty HOME) with the closure changes of this round: pin channels that hold
only their own banks' cells and a switch strip sized at 35% (``94fd152``),
Metal5 core straps (``52bb550``), split clock gates and root buffers
(``588765c``), hold by corner in sessions of their own (``6899556``), the
views (``9922822``) and 65% of Metal2 kept back in global routing
(``13032da``). The pass stopped once in the tree step, was fixed at
``c8f0084`` and resumed from the placed database, and took the global
routing fix of ``cd0e536`` before that step began. Stages before the tree ran
from the clean clone unchanged.

The tree trials ``t1`` to ``t3`` ran the tree step alone (4 threads, no
timing repair, ``RTR_SKIP_REPAIR``) on the pass's placed database, and were
judged by the own clock tree check on the flow's placement estimate at the
slow corner.

Tree step stop
--------------

The first tree step stopped in its second timing repair::

   [ERROR ODB-0370] Attempt to disconnect term GATE of dont_touch instance clock_gate_copy_1877

The step held every clock gate as dont_touch through the repair, so that the
repair would not clone them. With the gates split into 2,803 copies
(``FLW-0756``), an enable net reaches several copies, and buffering that net
disconnects their GATE pins. The repair now runs with gate cloning off and
no gate held (``c8f0084``); the hold step holds none either.

Clock trees
-----------

After the tree step, the pass's tree missed the specification's insertion and
skew (``p1`` below). Tracing the latest ``core_clk`` register back to the pin
showed where the time went: the root buffer and three repeaters to the middle
of the die (0.65 ns), four balancing delay buffers (0.49 ns), eleven tree
levels of ``sg13g2_buf_16`` (1.61 ns), then 730 um of wire with two repair
buffers to a clock gate copy at x 1,036 um, y 91 um, whose leaf stood at
y 824 um (0.47 ns), and the gate itself (0.33 ns). The tree builder takes the
split gates for macro sinks, and clusters those by four within 1.4 mm unless
told otherwise (``CTS-0029``). Trial ``t1`` clusters them like registers, by
eight within 50 um. Its latest register was then an ungated one behind
``sg13g2_dlygate4sd1_1``, which the flow had taken for 0.27 ns and which gave
0.64 ns into three registers. Trial ``t2`` (``-delay_buffer_derate 0``) read
the same as ``t1``. Trial ``t3`` delays ungated leaves by buffers only.

.. list-table:: Own clock tree check, slow corner, placement estimate
   :header-rows: 1

   * - Tree
     - ``core_clk`` max (ns)
     - ``core_clk`` skew (ns)
     - ``tx_clk`` max (ns)
     - ``rx_clk`` max (ns)
     - SRAM clock pins max (ns)
   * - run 013 (``c3b15c9``), after repair
     - 3.189
     - 0.415
     - 3.647
     - 1.602
     - 3.047
   * - ``p1``, after repair and fast hold
     - 3.544
     - 0.846
     - 3.093
     - 1.197
     - 3.314
   * - ``t1``, ``t2``, no repair
     - 3.122
     - 0.550
     - 2.974
     - 1.113
     - 3.010
   * - ``t3``, no repair
     - 2.838
     - 0.322
     - 2.974
     - 1.113
     - 2.752
   * - ``t4``, 600 um between repeaters, no repair
     - 2.943
     - 0.900
     - 2.761
     - 1.203
     - 2.613
   * - ``t5``, 400 um between repeaters, no repair
     - 2.854
     - 0.758
     - 2.712
     - 1.203
     - 2.604
   * - specification
     - 2.7
     - 0.6
     - 2.7
     - 1.5
     - 2.7

Trials ``t4`` and ``t5`` tried the longer repeater spacing that the
specification's derivation favours (``CTS_BUF_DISTANCE`` 600 and 400 um, with
``t3``'s clustering). The mean ``core_clk`` arrival fell to 2.52 and 2.55 ns,
but the builder balanced the branches less well, so the latest register and
the skew got worse. The settings of ``t3`` are in ``e9ebedf``. The receive trees meet their
limit since the root buffers, and ``core_clk`` skew is within its limit. The
``core_clk`` and ``tx_clk`` insertion still miss by 0.14 and 0.27 ns: eleven
tree levels of 0.14 ns each and the 0.65 ns trunk from the south pin to the
middle of the die leave no room for the gate. This has not been fixed.

Placement and global routing
----------------------------

.. list-table:: Functional mode, slow corner, the flow's own view
   :header-rows: 1

   * - Step
     - Run 013
     - ``p1``
   * - repair at placement, WNS / TNS (ns)
     - -0.13 / -0.24
     - -0.43 / -0.83
   * - tree step after its repair, WNS (ns)
     - -0.535 (385 endpoints)
     - -0.580 (90 endpoints, worst ``clock_gate_copy_22/GATE``)
   * - fast hold after the tree
     - 627 buffers
     - 394 buffers
   * - global routing, Metal2 / Metal3 / Metal4 / Metal5 used
     - 68.42 / 53.17 / 36.84 / 17.98% (Metal2 at 0.5)
     - 72.92 / 53.88 / 43.19 / 21.36% (Metal2 at 0.65)
   * - global routing overflow before repair
     - none
     - none
   * - repair_design after global routing
     - 353 buffers in 532 nets
     - 1,286 buffers in 972 nets (34 min)
   * - repair_timing after global routing, WNS / TNS (ns)
     - -0.336 / -109.7 (113 endpoints)
     - -0.315 / -119.0 (396 endpoints, worst ``slot_table/ev_eject``)
   * - standard-cell area after the tree (um2)
     - 2,172,465
     - 2,093,580

Setup at placement misses the specification's placed limit of -0.375 ns in
``p1`` (-0.43 ns), where run 013 met it. The cause has not been traced; the
wider switch strip and the cells moved out of the channels are the changes
that touch placement. The floorplan check on ``p1``'s resized database
passes every item, the keep-out with 0 cells outside their channel and
3,587 own cells in the channels (3,257 bank cells and 330 buffers whose
loads are all their channel's bank cells or SRAMs).

Mutants in CI
-------------

The CI dry run of ``cd0e536`` failed the mutants check before any mutant
ran::

   error run: with no mutant on, run test=latency of rtr_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL: 12506.2 ns: output 0 delivered packet 4 a second time

Its read of the RTL (``rtl.json``) holds 11 memory write ports, where four
later runs of the same check on the same checkout hold 12 and pass: the
write port of ``g_fabric[0].u_port.answer_fifo.storage`` is missing, so port
0 never stores an answer, the sender times out and sends again, and the
receiver delivers the copies. The synthesized netlists of runs 013 and 014
have all twelve answer and flit FIFOs at full size (22 and 158 flops). The
read inside the sign-off command is not repeatable on this machine, and a
CI run can fail this way; it is listed in the README's open items.

Static drop estimate
--------------------

``scripts/ir_estimate.tcl`` on ``p1``'s database after the tree, with the
Metal5 core straps of ``52bb550``: typical corner, a uniform activity of 0.1
toggles per core cycle on inputs and register outputs (0.221 W in all), fed
where the chip's TopMetal2 straps cross the block's TopMetal1 straps at their
75.6 um pitch (750 points on VDD, 754 on VSS).

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop (mV)
     - Share of 1.2 V
     - Where
   * - VDD
     - 4.70
     - 0.39%
     - port 5's transmit registers, x 18 um, y 514 um
   * - VSS
     - 12.98
     - 1.08%
     - tree buffers at x 1,219 um, the east edge of the switch strip

Both are within the specification's 2% per rail, but this is an estimate: no
workload activity, no routed parasitics, and not sign-off's ``ir`` check. The
worst VSS points lie where ``flow/post_pdn.tcl`` ends the Metal5 straps west of
the switch strip; why VSS drops there three times as much as VDD has not
been traced.

Global routing of ``p1``
------------------------

The pass's global routing step ran for over two hours and was still in the
second of its antenna rounds (419 diodes inserted in the first), 55 minutes
into that round, when it was stopped at 14:16 to free the machine for the
last tree trials. A stack read shortly before showed the router in its maze
routing of the nets that the antenna repair had changed
(``GlobalRouter::updateDirtyRoutes`` under ``repairAntennas``). Run 013's
four rounds, with Metal2 at 0.5, took a few minutes in all. With 65% of
Metal2 kept back, the incremental routing after the repairs already ended
with congestion, so each reroute searches long detours; the Metal2 setting
is judged by that, and by detailed routing once it runs.

CI
--

The CI dry run of ``14f83be`` passed in 2,514 s, with this pass, the tree
trials and the drop estimate running beside it on the same machine.

Not run
-------

Detailed routing, the final layout, sign-off, the own checks on the final
layout and the views did not run, so none of the routed targets has a figure
from this flow yet. The settings of ``e9ebedf`` (tree clustering) have not
been through a full pass.
