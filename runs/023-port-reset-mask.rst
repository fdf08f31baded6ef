023: layout of the masked port reset
====================================

Pass ``p18`` is ``make signoff`` on a clean clone of ``ba71b00``, 14 threads,
an empty HOME, on the machine of run 022. Its RTL differs from ``p17``'s
(run 022) in one way. Inside each fabric port, the registers that a port
reset leaves alone took the slice's registers in their next-state terms, and
the slice's asynchronous clear, which follows the core edge at which
``reset_request_n`` falls, reached them inside that cycle on paths that
sign-off's timing does not follow. Since ``ba71b00`` every slice register that
such a register reads (56 groups a port) is read through ``slice_request_n``,
low exactly while the slice is held clear, so each reads as its reset value
from that edge on. The flow is that of run 022.

The reset domain check (``scripts/check_reset_domains.py``) lost its
allowance for these paths. A crossing passes when the destination's next state
is free of the source while the register whose edge starts the source's clear
holds its asserting value. Without the allowance the check fails on the RTL of
``3b0715e`` (324 source groups) and passes on ``ba71b00`` with 336 masked
source registers, at SLOTS 32, 40 and 48.

Every figure below was read from the pass's log and reports unless marked as
by hand.

Synthesis and stages
--------------------

The masks add 14,781 um2 of cell area after synthesis (2,278,108 um2 with the
SRAMs, against 2,263,327 for ``p17``), and the floorplan's effective
utilization rose from 0.527 to 0.531.

.. list-table:: Figures by stage (setup in the flow's view, slow corner)
   :header-rows: 1

   * - Stage
     - ``p17`` (run 022)
     - ``p18``
   * - repair at placement, setup WNS / TNS (ns), after the rebuffer strings are removed
     - -0.290 / -95.8
     - -0.220 / -92.3
   * - cells moved after that repair: off the SRAMs, out of channels
     - 598, 100
     - 595, 102
   * - tree: setup after its two repairs (ns)
     - -0.537 / -145.5, then -0.536 / -127.2
     - -0.314 / -122.8, then -0.163 / -100.2
   * - tree: SRAM clock pins on their registers' leaves
     - 9 of 16
     - 8 of 16
   * - fast hold after the tree, before and after its session (ns)
     - -0.299 to +0.050
     - -0.342 to +0.024 (1,036 scan inputs buffered)
   * - global routing: overflow, Metal2, wire length
     - none, 72.95%, 12.53 m
     - none, 74.58%, 12.85 m
   * - global routing: repair, setup WNS / TNS (ns)
     - -1.633 to -1.083 / -265.6
     - -3.228 to -0.630 / -166.9 (a split clock gate's enable, ``clock_gate_copy_2410/GATE``)
   * - global routing: antenna rounds, nets found
     - 422, 223, 19, 14, 1, 1 (447 diodes)
     - 403, 212, 29, 18, 5, 1 (404 diodes)
   * - fast hold after global routing, before and after its session, and typical hold (ns)
     - -0.093 to -0.066, +0.011
     - -0.172 to -0.012, +0.096
   * - detailed routing, violations after iterations 0 to 8
     - 58,137, 22,415, 23,173, 3,519, 1,773, 1,251, 1,024, 896, 671; 1,067 after the antenna round
     - 64,829, 28,964, 28,894, 8,709, 6,528, 5,396, 4,854, 4,232, 3,769; antenna round of 114 nets (200 diodes), then 12,816, 8,261, 8,053, 7,066, 6,768, 6,525, 6,299, 6,140, 5,932 at the end

Routing hot spot, on ``p17``'s databases (by hand)
--------------------------------------------------

Every routing, DRC and LVS result of runs 021 and 022 lies at the west edge
of the SRAM column. OpenROAD sessions on ``p17``'s databases, not in the
repository, gave the cause. The 50 to 60 um of the switch strip in front of
the column (x 1,170 to 1,227 um) hold 2,905 cells (1,567 of the entry switch,
1,023 of the exit switch, 214 wire buffers), with a median of 19 signal pins
per 100 um2 against 11 in the rest of the core. The last 27 um before the
SRAMs filled from 39% cell area after global placement to 68% after the
repair at placement (exit switch cells upsized from 3,126 to 6,940 um2) and
73% after the tree. Global routing uses 91% of the allowed Metal2 and Metal4
tracks there (96% at y 680 to 880 um) and reports no overflow, so detailed
routing has no Metal2 left for pin access. Of the 741 Metal2 markers of
``p17``'s last routing, 460 lie within 0.45 um of a Via1 of one of their nets,
and 111 at the VDD strap at x 1,194 to 1,197 um, whose via stacks from
Metal1 to TopMetal1 block 2.2 um of Metal2 to Metal5 every 7.56 um. Only 2 of
the 150 diodes of the antenna round lie in the band.

.. figure:: 023-p17-switch-band.png
   :width: 240

   ``p17``'s final layout at x 1,150 to 1,250 um and y 680 to 960 um: switch
   cells blue, other cells grey, SRAMs green, routing violations by layer.

Region adjustments on the 50 um in front of the column (Metal2 0.3, Metal4
0.15, on top of the layer adjustments), tried on copies of ``p17``'s
``5_1_grt.odb`` with global routing only, moved wires out of the band with no
overflow (Metal2 wires per gcell in the band 4.32 to 2.53, Metal4 13.08 to
10.10, 2.6% more wire) for -0.18 ns of setup in the unrepaired view. A
stronger setting (Metal2 0.8 over 60 um) overflowed Metal5. Neither the
flow's repair nor detailed routing was run with them, and the change is not
in the flow.

Detailed routing of ``p18`` ended its nine iterations at 3,769 violations,
more than five times ``p17``'s 671, and the antenna round that follows
started again at 12,816 and ended at 5,932 (3,845 on Metal2, 1,210 on
Metal3, 558 on Metal4, 319 on Metal5), all but 6 of them at x 1,150 to
1,250 um, the band in front of the SRAM column. Global routing's Metal2 use rose from 72.95% to
74.58%, in line with the masks' extra cells and wires, and the band in front
of the SRAM column was already full in ``p17`` (above).

.. figure:: 023-route-p18.png
   :width: 320

   ``p18`` after detailed routing and its antenna round: standard cells
   grey, SRAMs green, routing violations coloured by layer.

Sign-off of ``p18``, groups ended before this record
----------------------------------------------------

``make signoff`` wrote the GDS, and its sign-off had ended these groups
when this record was written:

* Pass: design, size, structure, placement, bench (22 of 22), equiv, coverage,
  grid, parasitics, corners, macros, power, constrained, exceptions, sdc, ir,
  rtl. The clocks group passes its items and fails only because
  ``signoff/pending`` still lists it.
* slack: setup -0.825 ns (func, slow corner; 674 of 35,542 endpoints, 112.4 ns
  in all), worst from ``g_fabric[5]``'s ``reset_request_n`` to a split clock
  gate's enable, the masks' fan-out that ``7e89855`` reduces; hold func
  -0.032 ns fast (``stage_data_r`` to ``in_claim_sender``), shift -0.170 ns
  (``fab4_rx_ack`` to an answer FIFO latch), output hold in shift -0.061 ns at
  ``loc_out_data[4]``. ``p17`` read -1.623 ns.
* crossings: 960 crossings from the flit FIFO entries unlisted, because
  ``ba71b00`` renamed the assembler registers that the ``[[crossing]]`` entry
  names (``stage_last`` and others gained ``_r``). ``7e89855`` reads those
  registers directly again under their old names.
* antenna: 8 nets over the ratio of 200 (worst 272.47 on Metal4); ``p17``
  passed.
* electrical: 4 slew pins at the slow corner (2.735 ns against 2.507 at an
  exit switch wire buffer) and 2 capacitance pins.
* lvs: 62 shorts.

After the pass
--------------

The following changes are on main and are not in ``p18``:

* ``7e89855`` keeps only 25 of the 56 masked groups a port, the ones the
  reset domain check needs. The masks of ``ba71b00`` gave each port's
  ``reset_request_n`` a fan-out of about 250, and a session on ``p18``'s
  global routes (not in the repository) found a new setup family behind it
  (629 endpoints, -0.589 ns, about 1 ns of buffers before the route unit).
  Synthesis in the CI dry run of ``7e89855`` gives 2,267,929 um2 with the
  SRAMs, 4,602 um2 above ``p17``'s RTL.
* ``7a7b6cc`` takes the OR of the age eject candidates off the slot table's
  route registers and loads, ``p17``'s worst setup family (717 endpoints
  from ``age_enabled``, -1.623 ns). Proven equivalent at SLOTS 32, 40 and 48.
* ``ad39885`` and ``5392ae7`` add the bench checks for the two survivors that
  the mutant draws of the new RTL left (REQUEST from the route hint of
  packets from requester inputs, and EJECT_COUNT against the exception
  packets the host took).

Not run or not ended
--------------------

* The sign-off groups routing and drc, the own checks and the views of
  ``p18`` had not ended when this record was written.
* The own checks and the views with the early output arcs of ``0d759cb`` have
  not run on ``p18``.
