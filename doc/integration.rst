Kazanlak-RTR integration notes
==============================

Kazanlak-RTR is delivered to the chip as one hard block, ``rtr_top``, with its
GDS, LEF, Liberty model, netlist, parasitics and the constraints of the
functional and shift modes. Its ports, pin budgets and registers are given in
the Kazanlak-RTR interface, and its function, clocks and floorplan in the
Kazanlak-RTR specification. These notes cover what the chip must provide.

The block is 1,940.64 by 2,249.10 um (4,364,693 um2), the outline delivered at
RTL freeze. It holds eight 256x32 two-port SRAMs and about 93,000 synthesized
standard cells (92,962 in run 010), which the tree, scan and timing repair take
to about 110,000 placed cells (110,147 in the placement of run 012's release
pass).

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
In the functional SDC, where ``scan_en`` is held at 0, the path from each lockup
latch to the next flop's scan input keeps only a bound of one shift period
(40 ns, ``set_max_delay -ignore_clock_latency``), since the timer still checks
setup into a scan input that ``scan_en`` deselects.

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

The die outline, the core area and every signal pin, with its edge, layer and
position, are listed in the pin order page. The page is generated from the
floorplan database by ``make pin_order`` and copied into the documents, so a
pin moves only through the floorplan script. Pins on the north and south edges
are on Metal2, pins on the east and west edges on Metal3.

.. toctree::
   :maxdepth: 1

   pin_order

Views
-----

``make views`` writes the hand-off views of the final layout to
``build/views``. Each view has a target of its own.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 16 54

   * - File
     - Target
     - Content
   * - ``rtr_top.gds``
     - ``view_gds``
     - the final layout, as streamed by the flow
   * - ``rtr_top.lef``
     - ``view_lef``
     - abstract with the signal pins, the TopMetal1 straps as the supply
       pins ``VDD`` and ``VSS``, and an obstruction of the whole block on
       Metal1 to TopMetal1
   * - ``rtr_top.v``, ``rtr_top_power.v``
     - ``view_netlist``
     - the netlist without and with supply connections. Fill and
       antenna cells are only in the second.
   * - ``rtr_top_CORNER.spef``
     - ``view_spef``
     - parasitics extracted from the final layout at each corner
   * - ``rtr_top_CORNER.lib``
     - ``view_lib``
     - timing model of the functional mode at each corner
   * - ``rtr_top_func.sdc``, ``rtr_top_shift.sdc``
     - ``view_sdc``
     - the block's constraints of the two modes
   * - ``pin_order.rst``
     - ``pin_order``
     - outline and pin order, as above

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 24 44 32

   * - Corner
     - Liberty of cells and SRAMs
     - Extraction rules
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - maximum RC
   * - ``typ_1p20V_25C``
     - typical, 1.2 V, 25 C
     - nominal RC
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C (SRAMs at -55 C, the kit's only fast view)
     - minimum RC

The extraction rules are the kit's OpenRCX rules for minimum, nominal and
maximum RC. The project's own clock tree and typical-corner hold checks read
these parasitics too. The flow's final report extracts with the platform's
pattern rules instead, which give less wire capacitance.

Each timing model is written in a session that has only its own corner loaded,
because with several corners the fast model takes the slow corner's clock to
output. Clocks are propagated, so the model's arcs contain the block's clock
insertion delay. The models are written without the input driving cell and
without the block's 5% derates, because the chip applies its own drivers and
derates to the model's arcs. The shift mode is timed at the block only and has
no model.

The fabric transmit outputs and the forwarded clocks are launched by the
divided clock ``tx_clk``, which OpenSTA's model writer cannot relate to a pin.
Their arcs are therefore added to each model from the same session as scalar
delays from the rising edge of ``core_clk`` that causes the change, at the
block's output load of 10 fF. Such an arc does not say which of two
``core_clk`` edges it follows, so the model cannot time a fabric port against
its forwarded clock. That relation is met at the block's pins, as the
Kazanlak-RTR interface specifies. ``scan_out`` has no arc, because
``scan_en`` is held low in the functional mode. The models also list ``VDD``
and ``VSS`` as input pins without timing.

``make views`` ends with a check that the LEF and the three models have the
same pins, that every output except ``scan_out`` has an arc, and that the mean
clock to output falls from the slow to the typical to the fast model.

The mode SDCs are the block's own constraints. They read the sign-off
installation's SDC helper and time the local and APB ports from the mean clock
arrival at the block's registers, so they serve to time the block alone.
