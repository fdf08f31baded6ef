008: global routing beside the SRAM column
==========================================

Run 007 stopped in global routing with its overflow over the SRAMs. This
record holds the trials that followed, all on the RTL of commit ``0a5251e``
and the flow of run 007, each changed only as the table says. They skip the
timing repair after the tree (``RTR_SKIP_REPAIR=1``), because global routing
is judged here, not timing, and stop after global routing.

.. list-table:: Overflowing global routing edges
   :header-rows: 1

   * - Variant
     - Channel
     - Switch strip
     - Metal2 adjustment
     - Edges at iteration 5
     - Of no capacity
   * - run 007 (``base``)
     - 70 um
     - 97 um
     - 0.65
     - 9,250
     - 7,009
   * - ``w2``
     - 70 um
     - 300 um
     - 0.5
     - 13,726
     - 8,124
   * - ``w3``
     - 110 um
     - 300 um
     - 0.5
     - 7,557 (5,694 at iteration 10)
     - 4,695 (3,454)
   * - ``w4``
     - 110 um
     - 86 um (cell density)
     - 0.5
     - 7,106
     - 4,874

The wider strip made it worse. In ``w2`` the nets on edges of no capacity
were again the banks' write data (3,475) and read data (3,327), then the local
port's output words (960) and the write addresses (638), and the hot spots
moved to the strip's east edge and the west end of the SRAMs (x 1,100 to
1,300 um). The bank registers do stand in their channels, spread over the
channel's whole length, because each one sits at its SRAM pin::

    ('4', 'write_data_q') 32 x 1231-1877 y 847-888
    ('5', 'read_data')    32 x 1228-1904 y 862-907

So every channel carries about 300 nets west along its 70 um: the write and
read data, addresses and tags of two banks. Metal3 at an adjustment of 0.5 and
Metal5 at 0.15 give about 227 horizontal tracks there. The rest cannot leave
the channel over the SRAMs, because a net that moves north or south over an
SRAM needs Metal2 or Metal4, which the SRAMs block. The channel is therefore
too low for its nets, whatever the strip does.

Variants ``w3`` and ``w4`` give each channel 110 um (``RTR_CHANNEL_UM``; the
rows round it to 112.51 um), which raises the column top to 1,565.81 um, and
try the strip at 300 um and at its cell-density width (``RTR_STRIP_UM``).
Placed with ideal clocks, ``w4`` reads -11.44 ns and ``w3`` -12.60 ns against
-11.60 ns in run 007, and the floorplan check passes on ``w4`` with the wider
channels (column top 1,565.81 um, 1,396 cells on the SRAMs or in the channels
before detailed placement). The wider channels take about a third off the
overflow, and the banks' read and write data still lead on the edges of no
capacity, so 110 um is not enough on its own. Both runs were still iterating
when this record was written (``w3`` at iteration 10, ``w4`` at 9), and the
channel height stays at the specification's 70 um in ``flow/config.mk`` until
a variant routes.

Timing of the second RTL round
------------------------------

The RTL of branch ``rtl-timing-2`` (commit ``8b2f0bf``) was taken through the
same flow as run 007, with repair after the tree (variant ``p2``). It gave
-13.06 ns placed with ideal clocks and -2.89 ns after the tree and repair
(TNS -2,750 ns), against -11.60 ns and -2.41 ns for ``0a5251e``. The second
round did not improve placed timing, so it stays off main.
