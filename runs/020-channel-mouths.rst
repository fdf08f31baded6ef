020: channel mouths, SRAM data pins, gate enables after the split
===================================================================

Flows of this run, each at a pinned thread count:

* Pass ``p11`` is ``make signoff`` on a clean clone of ``e4df5a2`` (run 019's
  flow with the five fixes of that run), at 12 threads from synthesis with an
  empty HOME. It was stopped in the tree step, once its placement had been
  read (below), so that the pass after it could take the fix.
* Trial ``t5`` ran the repair at placement of ``a847d7e`` (channel mouths and
  SRAM pins, below) on ``p11``'s global placement, 3 threads, and was stopped
  in its tree step.
* Pass ``p12`` is ``make signoff`` on a clean clone of ``a847d7e`` at 12
  threads with an empty HOME, started from ``p11``'s global placement: the
  synthesis, floorplan and global placement of ``p11`` were copied into its
  build folder, since ``a847d7e`` changes nothing that those stages read, and
  the pass ran from the repair at placement on.
* Trial ``t6`` ran the tree step of ``a328c27`` (repair of slew before the
  tree's timing repair) on ``p12``'s placement and went on through global
  routing, 3 threads; it was stopped before detailed routing.

Every figure below was read from these runs' logs and reports, or by scripts
run by hand that are not in the repository (cell area in the box before each
channel's mouth, each SRAM data pin's distance to the nearest cell on its net,
the worst path on placement parasitics, slew and fanout violators at the
kit's limits).

Cells at the channel mouths
---------------------------

Runs 018 and 019 left most of detailed routing's violations at the mouths of
the SRAM pin channels, where each channel's 250 or so nets turn into it. The
box of 60 um in front of each mouth, over the channel's height, on ``p11``:

.. list-table:: Cell area in the 60 um before each mouth
   :header-rows: 1

   * - Database
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - ``p11``, global placement
     - 38.3%
     - 38.4%
     - 39.1%
     - 38.5%
   * - ``p11``, after the repair at placement
     - 46.3%
     - 71.3%
     - 85.5%
     - 58.4%
   * - ``t5`` and ``p12`` (``a847d7e``), after the repair at placement
     - 38.0%
     - 45.7%
     - 44.1%
     - 39.7%
   * - ``p12``, after global routing and its hold sessions
     - 42.8%
     - 46.0%
     - 51.4%
     - 40.1%

.. figure:: 020-mouth-p11.png
   :width: 300

   ``p11`` after the repair at placement, before legalization: the mouth of
   channel 2 (x 1,050 to 1,300 um, y 860 to 1,110 um), switch cells blue,
   other cells grey, SRAMs green, the pin channel's fence outlined
   (``scripts/layout_picture.py --window``).

.. figure:: 020-mouth-p12.png
   :width: 300

   ``p12`` (``a847d7e``) at the same stage and window.

In ``p11`` the mouth of channel 2 held 121 ``sg13g2_buf_8`` after the repair.
Of the 103 wire buffers there, 56 were driven from the entry switch and most
of the rest from other banks' registers; their loads, mostly entry and exit
switch cells, lay at other channels' height (of the first 25 listed, all
but one up toward channel 3 or down at channel 0). Their nets run up or down the column's west
edge, and ``flow/lift_off_macros.tcl`` put every buffer that the repair had
left on an SRAM at that edge, at the same height (62 cells in the box stood
exactly there). Commit ``a847d7e`` moves each buffer
in a mouth's box that does not serve that channel to the front of the SRAM
below or above, mirrored about the mouth's edge (FLW-0919: 303 buffers in
``p12``'s repair at placement, 44 after the tree, 23 in the fast hold session
after global routing). Setup after the repair at placement was the same in
``p11`` and ``t5`` (-0.11 ns, TNS -1.27 ns, the resizer's view), and the
placement check read +0.061 ns and +0.050 ns.

SRAM data pins
--------------

Run 019 read 13 SRAM ``B_DOUT`` pins over the 64 fF limit and 13 ``A_DIN``
pins over the 0.595 ns slew limit. In ``p11`` after the repair at placement,
eleven ``B_DOUT`` pins had their only load, an ``sg13g2_buf_4`` that the
repair had put at the pin, 527 to 704 um away at the column's edge: the pin
lies on the SRAM's edge, so the buffer stood on the macro, counted for no
channel, and was moved west. Commit ``a847d7e`` judges a cell on an SRAM for
that SRAM's channel, lets a cell serve a channel when only the channel's own
cells and SRAMs drive it, and keeps a cell that serves a channel in it when
it is lifted off a macro. In ``p12`` after global routing no ``B_DOUT`` pin
is more than 314 um from its nearest load (two over 300 um, bank read data
registers), and no ``A_DIN`` pin more than 302 um from its driver, a bank
register or a wire buffer in the channel.

Clock gate enables after the split
----------------------------------

``p12``'s tree step ended its timing repair at -1.414 ns (TNS -156.1 ns). The
worst path ran into ``clock_gate_copy_27/GATE`` through
``g_fabric[0].u_port/assembler/_1207_``, an ``sg13g2_nor2_1`` driving 21
gate copies with 4.29 ns of slew. Read on ``p12``'s tree database at the kit's
limits, 1,890 pins broke the 2.5 ns slew limit (scan enables of gate copies
up to 5.68 ns) and 478 the fanout limit. ``flow/pre_cts.tcl`` splits the
clock gates by placement after the repair at placement, and each copy adds
its pins to the gate's enable and scan enable nets; the tree step repairs
timing only. Commit ``a328c27`` runs repair_design before it.

.. list-table:: ``p12`` against ``t6`` (``a328c27``) on ``p12``'s placement
   :header-rows: 1

   * - Figure
     - ``p12`` (12 threads)
     - ``t6`` (3 threads)
   * - tree step, repair_design
     - not run
     - 540 slew and 482 fanout violations, 1,541 buffers
   * - setup after the tree's repair, WNS / TNS
     - -1.414 / -156.1 ns
     - -0.314 / -105.6 ns
   * - global routing: overflow, Metal2 use, wire length
     - none, 72.50%, 11.97 m
     - none, 73.01%, 12.12 m
   * - global routing's repair_design
     - 1,120 slew and 478 fanout violations, 2,035 buffers
     - 706 slew violations, 583 buffers
   * - setup after global routing's repair, WNS / TNS
     - -0.579 / -139.6 ns
     - -0.583 / -157.8 ns
   * - fast hold session after global routing, before / after
     - -0.331 / -0.131 ns
     - -0.149 / -0.121 ns

The change ends the tree step far closer, but global routing's repair ends
both at the same worst slack, in the slot table
(``slot_best[21]`` to ``fault[13]``, about 25 cells of logic in one core
cycle). The fast hold session leaves a miss in both (``p12``:
``u_buffer/allocator/waited_q[8]``): it holds 18,334 nets that come within
0.8 ns of setup at the slow corner. Trial ``t4`` of run 019 had read -0.238 ns
after global routing's repair on ``p10``'s synthesis and floorplan; ``p12``
reads -0.579 ns on its own synthesis. Which of the differences costs the
0.34 ns is not known. Read on placement parasitics (the fitted file, slow
corner) of ``p12``'s database after global routing and its hold sessions,
419 endpoints fail setup (-0.51 ns, TNS -64.2 ns); 300 of them lie in the
slot table and 333 of the paths start there, 21 end in the output allocator.
The worst path has about 25 cells of slot table logic in one core cycle, so
the slot table's logic depth is the first suspect for the next round.

Antennas on the global routes
-----------------------------

``a847d7e`` also gives the antenna repair on the global routes three rounds
at a ratio margin of 30% (run 019: one at 10%, 23 nets left, and 153 found
after detailed routing). In ``p12`` the rounds inserted 247, 21 and 1 jumpers
and 393 and 16 diodes, and the check after them found no net over the ratio
(``t6``: 0 as well).

Pass ``p12``
------------

``p12`` from the repair at placement, 12 threads:

* placement check: +0.050 ns setup, hold -0.696 ns on ideal clocks (func);
* tree step: 680 clock gates split into 3,942 copies, six clock buffers over
  fanout 8 split into twins, 625 hold cells of the tree's repair, setup
  -1.414 / -156.1 ns after it; fast hold session after the tree: 1,475 scan
  inputs buffered, 88 hold cells, +0.050 ns;
* global routing: no overflow, Metal2 at 72.50% of its tracks, 11.97 m of
  wire, setup -0.579 / -139.6 ns after its repair, antenna check clean, fast
  hold -0.331 to -0.131 ns (750 hold cells), typical +0.053 ns.

Detailed routing started at about 04:00 and ran beside two CI dry runs and
the reads of the RTL below, so its iterations took about half an hour each
(``p10``: 7,687 s for nine). Its violations after each iteration, read from its log,
up to the recording of this run:

.. list-table:: Detailed routing, violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - ``p9`` (run 018)
     - 56,030
     - 23,518
     - 22,755
     - 6,352
     - 4,448
   * - ``p10`` (run 019)
     - 59,282
     - 27,146
     - 25,076
     - 8,871
     - 6,845
   * - ``p12``
     - 58,662
     - 23,523
     - 23,139
     - 6,377
     - 4,049

The pass had not ended detailed routing when this run was recorded, so it has
no final layout, sign-off, own checks or views, and no ``runs/signoff.csv``
is committed. Where the violations stand after the last iteration is not
known.

Checks of this run
------------------

* The CI dry run of ``a328c27`` failed two checks. The floorplan check
  (``scripts/check_floorplan.py``) failed keepout with 156 cells in pin
  channels they do not serve: its rule for a channel's cells was the flow's
  old one. Commit ``b7f45a5`` gives it the rule of ``a847d7e``; on ``p12``'s
  placed database it passes (592 serving cells besides the 3,368 bank cells),
  and it fails on ``tests/cases/check_floorplan_intruder.tcl`` (one entry
  switch buffer moved into the first channel, keepout alone fails).
* In the same dry run the sign-off command's mutants group failed with no
  mutant on: its Yosys read of the RTL (``read_slang`` then ``opt_clean``,
  13 cells removed where other reads remove 12) had no write port for
  ``g_fabric[1].u_port.flit_fifo.storage``, and the bench read packets of
  zeros from input 1. The same read by hand gave 12 cells and the write port
  in 23 runs, and the group passed in two runs by hand and in the next CI
  dry run. Run 014 had seen the same in one of five runs. It stays an open
  item of the README: a CI run can fail this way.
* Only the scripts named above were run by hand; no sign-off check was run
  on ``p12``'s databases.
