007: first pass through scan, clock trees and routing
=====================================================

This run takes the RTL of commit ``0a5251e`` (registered phase copies, port
state, reset and configuration copies) through the whole flow as variant
``base``, with the flow of commits ``1189b89`` to ``3d34929``: clock gates in
synthesis, scan replace and stitch, timing-driven global placement, clock
trees with the SRAM clock pins on their registers' leaves, repair after the
tree, global and detailed routing on Metal2 to Metal5, fill and GDS. A trial
run of the same flow on the RTL of ``5ad5055`` (variant ``t1``) came first
and found the three faults described below. The flow ran with 8 threads
throughout.

Trial on the older RTL
----------------------

Detailed placement failed on 135 repair buffers::

    [INFO DPL-0034] Detailed placement failed on the following 135 instances:
    [INFO DPL-0035]  wire8439

They sat on the SRAMs and in the fenced pin channels, on nets that cross the
column. A cell outside a fence finds no legal site inside it, and none outside
within the placer's reach. The bank channel fences now hold the bank registers
through global placement only and are removed after repair_design
(``flow/open_channels.tcl``), and the other fences are removed before the
clock trees are built (``flow/pre_cts.tcl``). Detailed placement then moved
every cell.

Global routing then overflowed, still at 2,321 places after 20 of its 30
extra iterations, and was stopped. The congestion report put them at the four
channel mouths and uniformly over the top SRAM. 1,965 of them were edges of no
capacity, where the nets that overflowed most were the banks' read and write
data. Global placement had put the entry and exit switches, 4,100 cells, in
the north-east corner above the column, so their data buses ran straight
down over the SRAMs, which block Metal2 to Metal4. A fence now holds the
switches in a strip west of the column at the channel mouths
(``flow/regions.tcl``, 97 um wide).

The clock tree with a repeater every 100 um put 24 buffers between the pin and
a gated leaf, and core_clk reached its registers 3.25 to 3.75 ns after the
pin, against 2.7 ns. ``CTS_BUF_DISTANCE`` is now 200 um.

Synthesis and scan
------------------

::

    85,911 logic cells, 14,990 flops, 688 clock gates (92,970 with buffers and ties)
    [INFO FLW-0704] scan replace: 14921 flip-flops swapped for scan flip-flops
    [INFO FLW-0738] scan stitch: test enable of 687 clock gates on scan_en
    [INFO FLW-0735] scan stitch: 14921 flip-flops in 10 chains, 19 lockup latches

The chains hold 1,492 or 1,493 flops each. The floorplan check of the clean
clone of ``d3559f0`` passed utilization (56.8%), orientation, column, pins,
layers and scan, and listed 1,356 cells on the SRAMs or in the channels before
detailed placement (pending, ``check_floorplan/keepout``).

Placement and clock trees
-------------------------

.. figure:: 007-full-pass.png

   Run 007 after the clock trees and repair. SRAMs are green. The fences are
   gone by this stage.

.. list-table:: Setup and hold, slow and fast corner, estimated parasitics
   :header-rows: 1

   * - Stage
     - Clocks
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - placement, func (``check_place_func.rpt``)
     - ideal
     - -11.596
     - -14,295
     - -0.693
   * - placement, shift
     - ideal
     - -1.822
     - -1.8
     - -0.693
   * - after the tree and repair, func
     - propagated
     - -2.414
     - -2,292
     - -2.155

The worst placed path ran from ``slot_table/claim_dest[8]`` to
``in_claim_ok[13]``: 13 gates and about 9 ns of ``sg13g2_buf_1`` fanout trees
that repair_design builds for the fanout limit of 8. Repair after the tree
(10% of the violating endpoints, 1,707 cells upsized, 423 buffers) took setup
to -2.41 ns, at ``fab3_tx_ackseq`` and the bank read address registers.

Hold repair stopped with 1,246 endpoints found and -2.155 ns left
(``RSZ-0064``), almost all on core_clk to tx_clk paths into the transmit
registers. The tx_clk tree is far longer than the core tree::

    core_clk   1.10 to 4.09 ns from the pin (the low end is the divider at the root)
    tx_clk     7.62 to 9.16 ns from the pin, 3.08 to 3.48 of it up to the divider's output
    rx_clk0    1.09 to 1.46 ns
    rx_clk5    1.08 to 1.36 ns

Clock insertion therefore misses its 2.7 ns for core_clk and tx_clk by far.
The rx trees are within 1.5 ns. The clock path of a transmit register of port
3 shows where tx_clk loses its time::

    1.101   16.101 ^ core_clk (in)                                  slew 1.977 at the divider
    0.663   16.764 v u_tx_divider/divided$_DFF_PN1_/Q
    0.605   17.443 v u_tx_divider/select/_4_/Y (sg13g2_nand2_2)    0.184 pF
    0.641   18.084 ^ u_tx_divider/select/_6_/Y (sg13g2_nand2_2)
    0.209   18.293 ^ delaybuf_12_tx_clk/X (sg13g2_buf_16)           three delay buffers
    ...
    0.199   19.761 ^ clkbuf_leaf_31_tx_clk_regs/X                   ten levels in all

Moving the divider onto the root net put it on the pin's unbuffered wire,
far from the pin, and its clock mux drives the tree's first wire with a
two-input NAND. The divider and its mux belong next to the ``core_clk`` pin,
with a buffer of the tree's size after the mux, and the tree builder's
balancing buffers against the core tree then become unnecessary.

The first repair after the tree stalled at -2.94 ns on scan inputs: with
scan_en left free in the flow, chains that cross domains were timed as paths
between related clocks (a tx_clk lockup latch into a pclk flop). Setup into
scan inputs is now false in the flow only.

Global routing
--------------

Repair at global route was skipped (``SKIP_INCREMENTAL_REPAIR``) to bound the
run time. Global routing did not converge, and the run was stopped after 15 of
its 30 extra iterations, so this pass has no detailed routing, fill or GDS:

.. list-table:: Overflowing global routing edges (congestion reports)
   :header-rows: 1

   * - Iteration
     - Edges
     - Of no capacity
   * - 5
     - 9,250
     - 7,009
   * - 10
     - 8,417
     - 7,221
   * - 15
     - 8,155
     - 7,037

Most were vertical (7,933 of 9,250 at iteration 5), over the SRAMs beside the
channel mouths and over the middle of the column. The nets on edges of no
capacity were the banks' read data (3,104) and write data (2,105), then the
read indices, write addresses and read addresses. The switch strip of 97 um
put the switches at the mouths, but each output's multiplexer takes every
bank's data, so about 800 nets run up and down the strip, more than its
vertical tracks on Metal2 and Metal4 carry, and global routing sends the rest
over the SRAMs.

Two changes follow from this report, and run 008 tries them: the strip is
300 um wide, sized for those nets rather than for its cells, and Metal2 keeps
half its tracks in global routing instead of 35%.
