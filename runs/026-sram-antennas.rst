026: antenna diodes at the SRAM pins, and the GDS antenna check
================================================================

A clean-checkout layout of ``f6137d4`` (run 025's flow) was reported with
one net over the antenna rule on its GDS, which sign-off's ``antenna`` group
does not show:

.. code-block:: text

   u_buffer/g_bank[5].bank/memory/memory/B_MEN (net u_buffer/g_bank[5].bank/sram_read): 220 on Metal4, against 200

That layout was not rebuilt here. ``check_antennas`` reads the SRAM through
its LEF, which gives the input pins' gate area and partial metal on Metal2
only, so the macro's own wiring on the other layers is not counted. The kit's
``antenna.drc`` sees that wiring but lets a diode or driver protect a gate
from Metal1 up as soon as it is on the net at all, even where only a higher
metal joins it.

The GDS check
-------------

``scripts/check_antenna_gds.py`` makes a stricter copy of the kit's deck at
run time: a layer's metal counts towards a gate's cumulative ratio unless a
diode is already joined to the gate by that layer, and every gate is held to
the ratio without a diode (Ant.b, Ant.d). It runs the copy with KLayout on a
GDS and fails on any marker. A missing GDS or report, an unparsed marker, a
deck whose text no longer matches, a crash or a time-out end it with status 2.
It runs as the own check ``antenna_gds`` in ``make signoff``.

``tests/test_antenna_gds.py`` draws one transistor with a 80 um Metal2 wire
on its gate (``tests/cases/antenna_gds.py``) in three forms:

.. list-table::
   :header-rows: 1

   * - Layout
     - Kit's deck
     - ``antenna_gds``
   * - no diode
     - 6 markers
     - FAIL, Ant.b from Metal2 up, ratio 250.2
   * - diode joined on Metal1
     - not run
     - PASS
   * - diode joined only through Metal3
     - no marker
     - FAIL, Ant.b from Metal2 up, ratio 251.4

The kit's deck was run by hand on the first and third. The SRAM's own GDS
(``RM_IHPSG13_2P_256x32_c2_bm_bist``) has no marker of the strict copy.

Diodes beside the SRAM pins
---------------------------

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside each SRAM input
pin, in the rows outside the pin edge, and beside each gate input on a net
that an SRAM output drives, so that a diode joins each such net on Metal1 or
Metal2 near the gate. It runs before global routing
(``flow/pre_grt_stage.tcl``), again after the repairs of global routing for
the gates they added, and in the hold sessions after global routing. Each
diode carries the pin it serves as a property, so that a later call serves
only new pins.

Left to the legalizer (``e200c13``), the diodes went to the nearest free
sites, far from the pins in the crowded pin channels. The global routing stage
of ``p23`` read:

.. code-block:: text

   [INFO FLW-0777] 2720 SRAM input pins and gates on SRAM outputs, 2720 antenna diodes added
   [INFO FLW-0778] 2720 macro diodes, worst 119.77 um from an SRAM pin and 105.22 um from a gate pin, 0 whose pin is gone
   [WARNING FLW-0779] 729 macro diodes were legalized beyond 20.0 um from their pins

Since ``5d4e447`` each diode takes the sites nearest its pin, within 20 um,
that no fixed cell, gate with a diode or other diode holds, and is placed
FIRM, so that the legalizer moves the movable cells out of its way. That
stage was stopped after 27 minutes and run again from the tree database:

.. code-block:: text

   [INFO FLW-0777] 2720 SRAM input pins and gates on SRAM outputs, 2720 antenna diodes added, 1 of them left to the legalizer
   [INFO FLW-0778] 2720 macro diodes, worst 22.75 um from an SRAM pin and 42.52 um from a gate pin, 0 whose pin is gone
   [WARNING FLW-0779] 20 macro diodes were legalized beyond 20.0 um from their pins

A trial on the same tree database moved 1,775 other cells, by 0.2 um on
average and at most 80.5 um (217 by more than 20 um, flops and hold cells of
the bank channels).

The diodes stand in the pin channels, which hold only cells that serve them.
The channel rules had judged a cell by its loads or drivers, and a diode has
no load: on ``p23``'s global placement with the diodes added, the floorplan
check failed its keepout item on the 16 diodes of the SRAM clock pins, whose
drivers stand outside the channels. Since ``2508b89`` the check and the
channel clearing of ``flow/lift_off_macros.tcl`` take an antenna diode as
serving the channel whose SRAM or own cell shares its net. The check then
passes on that database, the clearing moves none of the 2,720 diodes, and
``tests/cases/check_floorplan_diode.tcl``, a diode on an entry switch net in
the first channel, fails it.

Pass p23
--------

``p23`` is ``make finish`` on a clean clone of ``f6137d4``, 14 threads, with
``17947cc`` and ``e200c13`` taken into its clone during placement and
``2508b89`` and ``5d4e447`` before its global routing stage was run again.
Synthesis, placement and the tree repeat ``p22`` of run 025 figure for figure
(the same RTL and flow up to there), so the global routing stage differs from
``p22``'s only by the diodes and the cells they displaced.

.. list-table:: Global routing stage, slow corner in the flow's view
   :header-rows: 1

   * - Figure
     - ``p22`` (run 025)
     - ``p23``
   * - repair at placement, after the tree (ns)
     - -0.279 / -93.3, -0.157 / -99.8
     - the same
   * - macro diodes before global routing
     - none
     - 2,720, worst 22.75 um from an SRAM pin, 42.52 um from a gate pin
   * - global routing: overflow, Metal2, wire length
     - none, 72.71%, 12.98 m
     - 7 (Metal4 1, Metal5 6, in the switch strip at x 1,080 to 1,159 um), 70.20%, 13.21 m
   * - design repair
     - 893 buffers on 940 nets, 1,322 s
     - 1,020 buffers on 1,074 nets (1,078 slew), 1,666 s
   * - timing repair, setup WNS / TNS (ns)
     - -2.180 to -0.592 / -134.5 (1,140 endpoints), 2,225 s
     - -2.973 to -0.916 / -158.6 (1,220 endpoints), 5,541 s
   * - diodes for gates the repairs added
     - none
     - 2
   * - antenna rounds on the global routes
     - 394, 193, 15, 7 and 0 nets, 334 diodes
     - 379, 14 and 2 violations, 337 diodes and 250 jumpers, then none

Setup before the timing repair starts at the local port's output data
(``u_local_port/loc_out_data[16]``, -2.973 ns), the read path from the SRAMs
through the exit switch, where the gates on the SRAM outputs now carry a
diode each; the repair ends at ``slot_table/ev_eject`` as in ``p22``. The
diodes' own load is not what costs the 0.32 ns: on ``p23``'s global routing
database, setup on placement parasitics reads -0.591 ns (TNS -14.1 ns) with
all 2,722 diodes, without the 258 on gates, and without any (a session by
hand). What is left is the displacement of the cells that made room for
them and the routes around them, which were not looked into further.

The hold sessions after global routing read -0.035 to +0.004 ns at the fast
corner and +0.032 to +0.059 ns at the typical corner, and added no diode. A
diode stays FIRM where it was put, so a gate that moves later leaves it
behind: after the sessions the diode of ``g_bank[7].bank/read_data[17]``,
a read data register resized by the repairs, stands 257 um from its pin,
and 26 gate diodes stand more than 20 um from theirs (all in the upper
channel, read data registers and wire buffers of ``g_bank[6]`` and
``g_bank[7]``). Such a diode protects nothing near the gate.

Those gates had moved in the fast session's legalization, which read an
average displacement of 2.8 um and at most 344.0 um (the same step after
the tree: 0.1 and 71.0 um), with 1,453 channel cells moved by more than 20
um, most about 250 um east. The session fences each pin channel with its own
cells, and since ``2508b89`` the FIRM diodes counted among them. Trials on
the global routing database before the sessions (lift-off, legalization and
release, by hand):

.. list-table::
   :header-rows: 1

   * - Fence members
     - Average displacement (um)
     - Largest (um)
   * - own cells with the FIRM diodes (``p23``'s flow)
     - 2.8
     - 344.0
   * - own cells without fixed cells (``8cbbc8a``)
     - 0.7
     - 245.6
   * - every macro diode removed
     - 1.0
     - 347.5

``8cbbc8a`` leaves fixed cells out of the fences. Moves of over 200 um in
this step come without the diodes too, and were not looked into. ``p23``
was not taken up again with it, so its detailed routing runs on the moved
cells.

Detailed routing of ``p23`` read 60,368, 20,228, 20,735, 1,921, 541, 249,
174, 157 and 107 violations after its nine iterations (``p22``: 58,503 ...
348). The antenna check after them found 326 violations (``p22``: 302 nets)
and the round inserted 623 diodes (544), and the routing after the round read
19,305, 4,001, 3,404, 1,110, 818, 647, 565, 478 and 467 (``p22``: 551).

The finishing stage then stopped in its final report, on the grid check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance macro_diode_426/VDD at location (1729.680um, 253.260um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

A FIRM cell keeps its orientation through legalization, and ``5d4e447``
created the diodes in R0 whatever their row, so 1,378 of them stand in
flipped rows with their VDD pin on the VSS rail. ``58b323f`` gives each
slotted diode its row's orientation (trial on the tree database: none unlike
its row). ``p23``'s layout is therefore not one to sign off, and sign-off
was not run on it. Its GDS was streamed by hand for the antenna check, whose
ratios do not depend on the supply rails.

``antenna_gds`` on that GDS (14 threads) had evaluated the ratios up to
TopMetal1 after 23 minutes and had not ended when the run was recorded.

Not run or not checked
----------------------

- Sign-off has not run on a layout with the diodes, and no layout of the
  flow as it now stands (``58b323f``: diode orientation, ``8cbbc8a``: fences)
  has been built (``signoff/pending``).
- The first gate diodes are placed before the repairs of global routing,
  which resize and move gates; the step after the repairs serves only new
  pins and does not move diodes whose gates moved.
- Global routing of ``p23`` left 7 overflows in the switch strip, where
  ``p22`` had none, and setup after its repair is 0.32 ns worse.
