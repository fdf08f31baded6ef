021: port rules mended, first detailed routing to its bound on the current flow
===============================================================================

Flows of this run, each at a pinned thread count with an empty HOME:

* Pass ``p13`` is ``make signoff`` on a clean clone of ``f0c4188`` (run 020's
  channel mouths, ``a847d7e``, with the slew repair before the tree's timing
  repair, ``a328c27``), 8 threads from synthesis. It is the first pass of this
  flow whose detailed routing ran to its bound of nine iterations.
* Pass ``p14`` is ``make signoff`` on a clean clone of ``0126df8``, the RTL
  with the port rules mended, 6 threads. It was stopped after its repair at
  placement, which ended at -1.176 ns on ``loc_in_ready`` (below).
* Pass ``p14b`` is ``make signoff`` on a clean clone of ``c7f7251`` (the same
  RTL and the placement fix for port-to-port paths), 6 threads, started from
  ``p14``'s synthesis, floorplan and global placement, which ``c7f7251`` does
  not change. The copied results were dated after the clone's sources and the
  pass ran from the repair at placement on.

Every figure below was read from these runs' logs and reports, or by
OpenROAD sessions run by hand that are not in the repository (the path to
``loc_in_ready`` on ``p14``'s resized database and on ``p14b``'s global
placement with the new script, on placement parasitics at the slow corner).

RTL of the mended port rules
----------------------------

The RTL between ``f0c4188`` and ``0126df8`` mends nine port rules: a disable
ends the buffer's reads of that output, a host packet whose last word was
taken survives a local port reset, an owner port counts REQUEST after a reset
only once its synchronizer passes a sampled level, routing after a core reset
uses the reset bits rather than the slices' reset state, a cleared clock-loss
mark is not set again when the clock returns, a bad copy of word 0 alone ends
with the CRC of no words, the second unanswered packet times out on time, the
slice's outputs to the buffer change only at clock edges, and ``presetn``
clears the core half of the APB handshake at a core clock edge. Each has a
directed test (``tests/unit/top/run.sh``, the fabric port bench) or, for the
two reset crossings, the reset domain check, and each test fails on the RTL of
``f0c4188``. Sign-off's bench reads the same figures as before (160.18 cycles
per packet, 21.95 cycles of latency), coverage passes, and mutants read 29 of
30 and 20 of 20 (CI dry run of ``7fae244``).

Synthesis of the mended RTL gives 2,263,327 um\ :sup:`2` with the SRAMs, against
2,250,618 for ``f0c4188``. The floorplan check's starting utilization goes
from 58.0% to 58.2% against 56 +/- 2 points, so it fails, and the item stands
in ``signoff/pending``. The die is held at the locked outline.

Port-to-port path at placement
------------------------------

The local port's reset gate on ``loc_in_ready`` gives the path from
``loc_in_prio`` a second branch. ``flow/place_feedthrough.tcl`` moved only the
cells of the worst path beside the pins, so the ``sg13g2_a21o`` of the other
branch stayed among the ready registers, 1 mm away, and the repair at
placement could not recover it::

    p14  3_4  [INFO FLW-0762] port-to-port path loc_in_prio -> loc_in_ready (slack -5.351 ns): 4 cells moved
    p14  3_4  final | ... |   -1.176 |   -117.8 |  ... | loc_in_ready
    p14, by hand: u_local_port/_1268_ sg13g2_a21o_2 at 911.2 1272.1 um, pins at 1939.6 1808.4 um

Since ``c7f7251`` every path of a pin pair is taken, so all five cells move.
On ``p14``'s global placement the path then reads -1.323 ns before the repair,
with the input buffer (``sg13g2_buf_1``) driving 0.287 pF towards the port's
other loads, which the repair splits. In ``p14b`` the repair at placement no
longer ends on ``loc_in_ready``.

Stages
------

.. list-table:: Figures by stage (setup in the flow's view, slow corner)
   :header-rows: 1

   * - Stage
     - ``p12`` (run 020, ``a847d7e``)
     - ``p13`` (``f0c4188``)
     - ``p14b`` (``c7f7251``)
   * - repair at placement, setup WNS / TNS (ns)
     - -0.11 (resizer view)
     - -0.277 / -95.2
     - -0.472 / -110.3
   * - cells moved after that repair: off the SRAMs, out of channels, out of mouths
     - not read
     - 546, 140, 303
     - 492, 145, 282
   * - tree: setup after its repair (ns)
     - -1.414 / -156.1
     - -0.285 / -105.7
     - -0.615 / -155.6, then -0.466 / -125.9
   * - tree: SRAM clock pins on their registers' leaves
     - not read
     - 14 of 16
     - 10 of 16
   * - fast hold after the tree (ns)
     - +0.050
     - +0.050
     - +0.050
   * - global routing: overflow, Metal2, wire length
     - none, 72.50%, 11.97 m
     - none, 72.91%, 12.21 m
     - none, 72.58%, 12.40 m
   * - global routing: repair buffers, setup WNS / TNS (ns)
     - 2,035, -0.579 / -139.6
     - 567, -0.354 / -134.7
     - 617, -0.696 / -226.7
   * - global routing: antenna nets left
     - 0
     - 0
     - 0
   * - fast hold after global routing, before and after its session, and typical hold (ns)
     - -0.331 to -0.131, +0.053
     - -0.231 to -0.036, +0.093
     - -0.098 to +0.051, +0.108
   * - detailed routing, violations after iterations 0 to 8
     - 58,662 ... 4,049 after 4 (stopped)
     - 58,151, 23,071, 22,805, 5,363, 3,250, 2,665, 2,001, 1,363, 1,059
     - 65,089, 36,648 (not ended when recorded)

Placement of the mended RTL
---------------------------

``p14b``'s repair at placement ends 0.2 ns worse than ``p13``'s, in the slot
table (``answer_ok``, ``exception``, ``route_valid``). The moves after the
repair are about as many as in ``p13`` (492 cells off the SRAMs against 546),
yet the check at placement reads -1.432 ns of recovery at the exit switch's
reset pins (a chain of ``sg13g2_buf_1`` fanout buffers with slews up to
1.7 ns) and -1.13 ns at the local port's ``loc_out_data`` registers, where
``p13`` read +0.050 ns. The tree step's slew repair takes most of this back.
Why the repair at placement left those buffer chains on the mended netlist was
not found in this run.

Antenna round after detailed routing
------------------------------------

``p13``'s detailed routing ended its nine iterations at 1,059 violations
(``p10``: 3,867). The antenna check on the detailed routes then found 126
nets, the round inserted 216 diodes, and the incremental routing after it
started again at 7,963 and read 1,742 after its sixth iteration::

    [INFO DRT-0199]   Number of violations = 1059.
    [INFO GRT-0012] Found 126 antenna violations.
    [INFO GRT-0015] Inserted 216 diodes.
    [INFO DRT-0199]   Number of violations = 7963.
    ...
    [INFO DRT-0199]   Number of violations = 1742.

The antenna round after detailed routing therefore adds more violations than
it removes, as in run 019 (3,867 before it, 6,709 after).

Sign-off of ``p13``
-------------------

The complete sign-off ran on ``p13``'s final layout (``make signoff``,
``--record``) and ended in SIGNOFF OPEN: 21 groups passed, and routing,
antenna, drc, lvs, slack, clocks and electrical are open. Its figures are in
``runs/signoff.csv``, written by that run's ``--record``
(setup -1.24142 ns, hold -0.065508 ns, 145.087 mW, die 4.36469 mm\ :sup:`2`).

.. list-table:: Sign-off of ``p13`` against run 019's ``p10``
   :header-rows: 1

   * - Group
     - ``p10`` (run 019)
     - ``p13``
   * - slack, setup in func at the slow corner
     - -1.764 ns, 1,859 endpoints
     - -1.241 ns, 1,076 of 35,485 endpoints (``reset_q[1]`` to ``ev_eject`` in the slot table)
   * - slack, hold
     - -0.026 ns fast and typical
     - func -0.066 ns fast (7 endpoints), -0.016 ns typical; shift -0.044 ns fast, -0.025 ns typical, on scan inputs and ``fab5_rx_ack``
   * - clocks, clock slew at the typical corner
     - 203.7 ps on 3,108 pins
     - 240.0 ps on 32 of 15,594 pins
   * - electrical, slow corner
     - 13 slew, 13 capacitance, 6 fanout pins
     - 4 slew (SRAM ``B_ADDR``), 5 capacitance (SRAM ``B_DOUT``), no fanout
   * - antenna
     - 9 nets
     - 9 nets (worst ratio 552.81 against 200)
   * - routing
     - 820 shorts
     - 185 shorts, 134 Metal2 spacing results
   * - lvs
     - 60 shorts
     - 39 shorts
   * - drc
     - had not ended
     - 90 results of the kit's deck (75 M2.b, 11 M4.b, 4 M3.b), all at the west edge of the SRAM column; density not checked
   * - ir
     - VDD 0.13%, VSS 0.27%
     - VDD 0.13%, VSS 0.18%
   * - power
     - 138.9 mW
     - 145.1 mW from the workload's activity
   * - design, size, placement, structure, bench, equiv, coverage, crossings, grid, macros, parasitics, corners, power, constrained, exceptions, sdc, gatesim, ir, rtl, mutants, goals
     - pass
     - pass (mutants 29 of 30, the survivor the ``claim_refused`` reset of port 2)

Every routing, LVS and antenna result lies at the west edge of the SRAM
column, as in the picture, where the entry and exit switches meet the pin
channels:

.. image:: 021-final-p13.png
   :width: 320

``runs/021-final-p13.png``: ``p13``'s final layout, standard cells grey,
SRAMs green, detailed routing's 1,710 violations red.

Not run or not read
-------------------

* Of ``p13``'s own checks, ``hold_share`` (0.504%) and ``scan_shift`` (10
  chains) pass, and ``hold_typical`` (-0.992 ns in func) and ``clock_tree``
  (core_clk insertion 7.257 ns and skew 2.005 ns, tx_clk 4.767 ns, rx_clk0
  1.864 ns) fail and stand in ``signoff/pending``. Both read far worse than
  sign-off's own figures on the same layout (typical hold -0.016 ns, port
  skew items passing), which was not looked into. ``xprop`` passes.
  ``scan_links`` fails (16 links below zero hold at the slow corner, worst
  -1.041 ns; 32 at the typical and 78 at the fast corner), against sign-off's
  shift hold of -0.044 ns. The floorplan check on the final layout fails its
  keep-out with 33 wire buffers (``wire59640`` and others) in pin channels they
  do not serve, put there after placement. That key cannot stand in
  ``signoff/pending``, because CI's floorplan check on the placed database
  passes it and would then fail, so it is listed in the README's open items.
* ``p14b`` was in detailed routing when the run was recorded; the mended RTL
  has no final layout and no sign-off.
* The cause of the slow buffer chains after ``p14b``'s repair at placement
  was not found.
