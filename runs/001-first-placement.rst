001: first placement of the full RTL
====================================

The RTL as it stood when it first compiled completely was taken through
synthesis, floorplan, power grid and timing-driven global placement with
``make place`` (ORFS, 8 threads), followed by the placement check
(``flow/check_place.tcl``) in both modes and the floorplan check
(``scripts/check_floorplan.py``). Sources were frozen for the run in a copy
under ``build/flow/rtl_snapshot`` so that edits made meanwhile did not restart
synthesis.

Outline
-------

Synthesis gave 106,940 standard cells (13,212 registers) and 1,485,276 um2
besides the SRAMs. After the 7,951 buffers of ABC were removed, the floorplan
held 104,632 cells (6,439 of them tie cells) in 1,433,454 um2. Counting every
register at the scan flop's 63.5 um2 adds 191,775 um2, so the core is
(1,433,454 + 191,775 + 770,133) / 0.56 = 4,277,432 um2. At an aspect ratio of
1.16 and on the site and row grid this is 1,920.48 by 2,226.42 um
(4,275,795 um2), and the die is 1,940.64 by 2,249.10 um. The RTL is about
twice the cell area that the plan estimated, so the outline is 1.5 times the
planned 1,550 by 1,800 um.

First placement: open supplies
------------------------------

The first global placement failed the placement check::

    FAIL: supply pin g_fabric\[3\].u_port/assembler/place55053/VDD is not on a supply net
    FAIL: 51076 more supply pins are not on a supply net

Timing-driven global placement inserted 25,243 buffers (``place*``), and the
stock flow connects their supplies only in a later stage. The flow now runs
``global_connect`` after global placement (``flow/connect_supplies.tcl``), and
the second placement passed::

    note: func: Warning: There are 6 unconstrained endpoints. (forwarded clock outputs only)
    check_place func: pass
    check_place shift: pass

.. list-table::
   :header-rows: 1

   * - Placement
     - Supply pins off a supply net
     - check_place func
     - check_place shift
   * - first
     - 51,086
     - fail
     - not reached
   * - second
     - 0
     - pass
     - pass

Results of the second placement
-------------------------------

Global placement ended at an overflow of 0.099 after 545 iterations. The
buffers that it inserted raised the cell area by 17% to 1,678,719 um2
(130,175 cells). From ``check_place_func.rpt``::

    worst slack max -10.787
    tns max -18817.002
    worst slack min -0.782

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst setup path
     - Slack (ns)
   * - core_clk
     - ``u_counters/cfg_port_enable[3]`` to ``u_buffer/allocator/reading[11]``
     - -10.79
   * - tx_clk_fwd0
     - ``g_fabric[0].u_port/transmit/tx_data[4]`` to ``fab0_tx_data[4]``
     - -0.49
   * - tx_clk
     - ``u_counters/cfg_wdog_flit[3]`` to ``g_fabric[2].u_port/transmit/silence[2]``
     - -0.45

The core path passes about 40 logic gates and 15 buffers, from the port enable
through the fabric port's link control, the allocator's arbiters and the slot table back into the
allocator, 17.8 ns against 7.0 ns. Placement cannot recover this; the logic
must be cut. The worst hold paths are the bank write data registers into the
SRAM data inputs (``A_DIN``, 0.98 ns hold at the fast corner), as the plan
expects, and are left to hold repair after the clock tree.

The floorplan check passed utilization (56.0% at the floorplan with the scan
estimate), macro orientation, column, pins and layers. It failed the keep-outs
with 164 cell centres on the SRAMs or in the pin channels, mostly exit switch
cells next to the channel mouths, and reported scan as not present. A trial
``detailed_placement`` on a copy of this database, outside the flow, stopped
with DPL-0036 on 57 of the same cells, which find no legal site within reach
beside the fenced channels.

.. figure:: 001-first-placement.png

   Run 001 after global placement: SRAM column and pin channels on the east,
   receive fences at the fabric pins (shaded).

Not checked
-----------

No clock tree, routing or DRC was run. The placement used a bound of 7.5 ns
on the APB data crossing; it was raised to 20 ns (one pclk period, including
the 10 ns APB input delay) after the check reported -3.9 ns there, and the
reports above were taken with the new bound.
