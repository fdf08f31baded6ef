Kazanlak-RTR integration notes
==============================

Kazanlak-RTR is delivered to the chip as one hard block, ``rtr_top``, with its
GDS, LEF, Liberty model, netlist, parasitics and the constraints of the
functional and shift modes. Its ports, pin budgets and registers are given in
the Kazanlak-RTR interface, and its function, clocks and floorplan in the
Kazanlak-RTR specification. These notes cover what the chip must provide.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. Inside
the block the grid runs on Metal1 rails, horizontal Metal5 straps and the
TopMetal1 straps. TopMetal2 is left to the chip, and the block routes signals
on Metal2 to Metal5 only.

The chip feeds the block through horizontal TopMetal2 VDD and VSS straps
across it, with a strap of each net at least every 75.6 um, connected by vias
wherever they cross the block's TopMetal1 straps of the same net. The block's
static IR analysis places its feed points at exactly these crossings.

The block keeps its own static IR drop within 2% of the 1.2 V supply, 24 mV on
each of VDD and VSS, measured from the feed points. This is the block's share
of the chip's budget. The chip's grid adds its own drop from the pads to the
feed points, and the two drops add, so the chip must hold its share to the
chip's total budget minus 2% per rail.

Clocks
------

.. list-table:: Clock pins
   :header-rows: 1
   :widths: 18 14 68

   * - Pin
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 133 MHz
     - chip clock root, south edge. The block's insertion delay of up to
       2.7 ns is measured from this pin. ``tx_clk`` (66.7 MHz) is derived
       from it inside the block.
   * - ``fabN_clk_in``
     - 66.7 MHz
     - forwarded clock of neighbour N through its pad, +/-100 ppm,
       asynchronous to every other clock
   * - ``pclk``
     - 50 MHz
     - APB clock, asynchronous to every other clock
   * - ``core_clk`` (shift)
     - 25 MHz
     - ``test_clk`` from the tester, the only clock of the block in the shift
       mode

``core_clk`` must run whenever ``rst_n`` is released, because the reset
releases are synchronized. ``fabN_clk_out`` is the block's own forwarded clock
for port N and stops while the block is in core reset.

Fabric pads
-----------

The pin budgets of the fabric ports are given at the block's pins. The chip
owns the paths from those pins to the pads and from the pads back, and must
keep each port's data, control and clock paths matched to within the board's
share of the link budget.

Each fabric port shares its data wires (data, ``valid``, ``last`` and
``prio``) between the two directions through bidirectional pads, whose drivers
are enabled by ``fabN_tx_oe``. The back-channel wires and the two clocks use
separate input and output pads. The pads of one port span more than a
millimetre of the pad ring, so the chip places a buffer next to the block on
every fabric output, and the block is timed with a load of 10 fF on each
output. In the kit's bidirectional pad the ``c2p`` and ``c2p_en`` pins present
25 fF and 24 fF, and ``fabN_tx_oe`` enables nineteen of them, so it needs a
buffer tree of its own.

The chip must hold ``fabN_rx_valid`` at 0 in two cases.

* While ``fabN_tx_oe`` is 1, so that the block does not receive its own flits
  through the pad. The gate must close no later than the pad starts to drive.
  The block ends every drive with an idle flit, so the gate opens on a low
  wire.
* While neither side drives, which happens at every change of direction. A
  weak pull-down or a keeper on the ``valid`` wire is enough, because both
  sides drive ``valid`` low in their last driven cycle.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low and independent of each
other. Each may be asserted at any time, and each must stay low for at least
100 ns so that the APB side sees a core reset. Their releases are synchronized
inside the block. ``presetn`` resets only the APB slave.

A core reset of one node stops its forwarded clocks, so every neighbour marks
its link to this node faulty after ``WDOG_CLOCK`` cycles. The neighbours'
software must clear that status bit to use the link again once the node is
back.

``test_mode`` is static. It must be 0 in functional operation and may change
only while ``rst_n`` is low. ``scan_en`` must be 0 in functional operation.

Scan
----

The block has ten scan chains, ``scan_in[9:0]`` to ``scan_out[9:0]``, of about
900 flops each. Shift runs at 25 MHz with ``test_clk`` on ``core_clk``,
``test_mode`` at 1, ``scan_en`` at 1, and ``rst_n`` and ``presetn`` held at 1.
In the shift mode every clock domain runs on ``test_clk``, the reset
synchronizers are bypassed and the port resets from ``PORT_CTRL`` are masked.
The chains cross clock domains, with a lockup latch at every change of domain.

Only the shift mode is timed at the block level. Capture paths between the
block's functional clock domains are not timed, so the chip's test patterns
must treat captures across domains as unknown.

Host interface
--------------

The host that drives the local port must remove duplicate packets by message ID
and packet number, because after an answer timeout or a reset a packet can be
accepted, and delivered, more than once. After a port reset of the local port,
a packet that the port had partly taken is lost without ``loc_in_nack`` and
must be offered again from word 0. After a port reset or disable of the local
port, a packet that the host had partly received is delivered again in full.
The host therefore discards an unfinished packet when word 0 of a new packet
arrives on the same channel. The handshakes are given in the Kazanlak-RTR
interface, section Local port.

SRAMs
-----

The eight SRAMs of the shared buffer have no BIST in this block. Their BIST
inputs are tied inactive and no test pin reaches them, so the chip's memory
test does not cover them. The arrays can only be exercised by packet traffic
through the router.

Outline and pin order
---------------------

The outline, the die size and the pin order on each edge are delivered at RTL
freeze.

.. list-table:: Outline and pins
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die size
     - delivered at RTL freeze
   * - Core area
     - delivered at RTL freeze
   * - North edge pin order
     - delivered at RTL freeze
   * - West edge pin order
     - delivered at RTL freeze
   * - East edge pin order
     - delivered at RTL freeze
   * - South edge pin order
     - delivered at RTL freeze
