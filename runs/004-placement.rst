004: placement of the integrated RTL
====================================

The RTL that passes all twelve bench runs (commit ``6574b18``, with an earlier
draft of one no-farther flag path in ``rtr_slot_table``) was taken through
synthesis, floorplan, global placement and repair_design with ``make place``
(variant ``r3``), then through the placement check in both modes.

Timing-driven placement stopped
-------------------------------

The first attempt ended in timing-driven global placement::

    [CRITICAL RSZ-2008] buffering pin g_fabric\[0\].u_port/rx_reset/_7_/Y: wire step options empty

The pin drives the reset of a receive domain from its reset synchronizer. The
placement of run 002, on an older netlist, had passed the same step. Global
placement is now wirelength-driven (``GPL_TIMING_DRIVEN = 0``) and the resize
step (repair_design) buffers the nets before the checks, which now read
``3_4_place_resized.odb``.

Wirelength-driven placement diverged
------------------------------------

Global placement of this netlist diverged in its main region and reverted to
its best snapshot::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [WARNING GPL-0999] Revert to iter:  345 overflow: 0.249 HPWL: 4092914662

Three more trials on the same floorplan (target density 0.60 and 0.65 without
routability, 0.60 with it) diverged at an overflow of 0.246 to 0.247. The
netlist of run 002 placed with the same settings converged (overflow 0.049 at
iteration 591), so the cause lies in the new netlist and is not found yet. The
layout picture shows the result: the cells are still clustered.

.. figure:: 004-placement.png

   Run 004 after repair_design. SRAMs are green, the fenced regions blue.

Timing
------

Estimated parasitics, ideal clocks, slow corner for setup, fast for hold, from
``check_place_func.rpt``::

    worst slack max -8.477
    tns max -20488.131
    worst slack min -0.782

The clustered placement makes the wire delays meaningless, but the worst paths
are long in logic alone:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst endpoint
     - Slack (ns)
     - Cause
   * - core_clk
     - ``u_buffer/slot_table/stalled[0]``, ``in_claim_ok[0]``
     - -8.48
     - the one-cycle claim, with the stalled-slot match over all slots
   * - tx_clk
     - ``g_fabric[5].u_port/transmit/tx_data[8]``
     - -4.74
     - bank read data through the exit switch straight into the transmit register
   * - tx_clk_fwd5
     - ``fab5_tx_prio``
     - -0.74
     - forwarded clock and output registers not yet on one leaf (no clock tree)
   * - reset synchronizers
     - ``g_fabric[5].u_port/rx_reset/stage1`` reset pin
     - -2.33
     - the slice reset request crosses the die within its 7.5 ns bound

Shift mode showed a worst setup slack of -2.99 ns. The placement check passed
in both modes.

Next
----

The claim must go back to two stages (with the local port raising its claim a
cycle earlier so that it keeps 160 cycles per packet), the exit switch needs a
register stage at each output before the transmit register, and the port reset
request needs a register near each port. The divergence must be found before
any placement figure is trusted.
