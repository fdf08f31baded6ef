006: placement of the two-stage claim, converged
================================================

This is the placement that ``make ci`` made on a clean clone of commit
``2985040``: synthesis, floorplan with the receive fences holding their FIFO
write logic, wirelength-driven global placement with every port buffered,
repair_design, the placement checks, the floorplan check and the early
sign-off. It is the first placement of the integrated RTL that converged::

    [INFO GPL-1001] Global placement finished at iteration 677

The placement check passed in both modes, and the floorplan check gave::

    PASS utilization: 57.5% with 14058 registers at scan size (cells 1482633 um2, macros 770133 um2, core 4275795 um2), target 56 +/- 2 points
    PASS orientation: lower MX, upper R0 in every pair
    PASS column: x 1227.36 um, top 1399.49 um, channels 70.93, 70.93, 70.93, 70.93 um
    PENDING keepout: 256 cells where only bank registers and ties may stand
    PASS pins: 0 misplaced
    PASS layers: signals on Metal2 to Metal5
    PENDING scan: not present

.. figure:: 006-placement.png

   Run 006 after repair_design. SRAMs are green, the fenced regions blue.

Timing
------

Estimated parasitics, ideal clocks, slow corner for setup and fast for hold,
from ``check_place_func.rpt`` and ``check_place_shift.rpt``:

.. list-table::
   :header-rows: 1

   * - Mode
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
   * - func
     - -16.287
     - -52,290
     - -0.782
   * - shift
     - -2.726
     - -2.7
     - -0.782

The worst path starts at the buffer's frame phase register and runs through
the slot table's phase decode and the allocator's output choice into
``u_buffer/allocator/choice_q[12]``: 36 cells, most of them buffers on
high-fanout nets, over wires that cross the die because wirelength-driven
placement spreads the buffer's logic among the ports. Other groups::

    core_clk      u_buffer/allocator/choice_q[12]                  -16.29
    tx_clk        g_fabric[3].u_port/transmit/tx_data[5]            -3.39
    path delay    u_counters/count[543]                             -1.74
    asynchronous  u_buffer/allocator/choice_q[141]/RESET_B          -1.45
    tx_clk_fwd5   fab5_tx_oe                                        +0.34

The egress change of commit ``6c7d7ac`` shows at the transmit pins, which now
pass, and the claim endpoints of run 004 no longer lead. Against run 004 the
worst slack is worse, because run 004's cells were clustered and its wires
short.

Next
----

The placement must see timing. Timing-driven global placement of this same
database with ``GPL_KEEP_OVERFLOW = 0`` and
``-timing_driven_net_reweight_overflow {30 15}`` (variant ``td``) converged at
iteration 684 in 523 s, passed the placement check and improved the worst
slack only to -13.910 ns (TNS -47,527 ns), so the flow change alone does not
close the gap; it is still the next flow change, together with the RTL and
floorplan work below. The slot table and allocator need a region at the
SRAM channel mouths, and every signal between the buffer and the ports needs a
register at one end, because these paths cross the die. The frame phase fans
out to every slot and needs copies.
