Kazanlak-RTR integration notes
==============================

Kazanlak-RTR is delivered to the chip as one hard block, ``rtr_top``, with its
GDS, LEF abstract, netlist, parasitics, Liberty models and the constraints of
the functional and shift modes. Its function is given in the Kazanlak-RTR
specification and its ports and registers in the Kazanlak-RTR interface. The
chip is integrated from this page and the pin order page alone.

The block is not signed off. The static drop below comes from run 021's final
layout (pass ``p13``); the other figures of a final layout below come from run
010, made by a flow that has changed since. Section Sign-off state lists what
was checked.

Outline and pins
----------------

The die is 1,940.64 by 2,249.10 um (4,364,693 um2), the outline delivered at
RTL freeze, with the core at 10.08 um and 11.34 um from the die edges. The
block holds eight 256x32 two-port SRAMs in a column and about 93,000
synthesized standard cells (92,962 in run 010), which the scan, tree and
timing repair take to about 110,000 placed cells (110,147 at placement in the
release pass of run 012).

.. list-table:: Pins on each edge
   :header-rows: 1
   :widths: 14 10 12 64

   * - Edge
     - Pins
     - Layer
     - Content
   * - North
     - 153
     - Metal2
     - fabric ports 0, 1 and 2, each grouped with ``fabN_clk_in`` and
       ``fabN_clk_out``
   * - West
     - 153
     - Metal3
     - fabric ports 3, 4 and 5, grouped the same way
   * - East
     - 158
     - Metal3
     - local port, APB and ``irq``, above the SRAM column
   * - South
     - 24
     - Metal2
     - ``core_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and
       ``scan_out``, west of the SRAM column

The position of every pin is listed in the pin order page. It is generated
from the floorplan database by ``make pin_order`` and copied into the
documents unchanged, so a pin moves only through the floorplan script.

.. toctree::
   :maxdepth: 1

   pin_order

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1 straps,
2.2 um wide. Each net has a strap every 75.6 um, and VDD and VSS straps
alternate 37.8 um apart. Their exact positions are those of the supply pins in
the LEF abstract.
Inside the block the grid continues on Metal1 rails and horizontal Metal5
straps at the same pitch, and the SRAMs' Metal4 supply pins are strapped on
Metal5 every 20 um. Signals are routed on Metal2 to Metal5. TopMetal2 is left
to the chip, and the abstract has no obstruction above Metal5, so the chip can
drop vias onto the TopMetal1 straps anywhere along them.

The chip feeds the block with horizontal TopMetal2 VDD and VSS straps across
it, at most 75.6 um apart for each net, with vias wherever a TopMetal2 strap
crosses a TopMetal1 strap of its own net. The block's static drop is computed
with its feed points at exactly these crossings, so a wider TopMetal2 pitch
makes the block's figure invalid.

The specification's limit is a static drop of 2% of the 1.2 V supply, 24 mV,
on each of VDD and VSS. The drop inside the block, from the feed points to the
cells, and the drop of the chip's grid up to the feed points add, so the chip
may use only the part of the 24 mV per rail that the block leaves.

.. list-table:: Static drop per rail
   :header-rows: 1
   :widths: 40 20 40

   * - Share
     - Limit
     - Measured
   * - block, feed points to cells
     - 24 mV
     - VDD 1.56 mV (0.13%), VSS 2.18 mV (0.18%): sign-off's ``ir`` on run
       021's pass ``p13``, with the workload's activity and ideal supplies over
       the whole TopMetal1 pin shapes, not at the TopMetal2 crossings that
       this page states; the figure at the crossings is not computed yet
   * - chip, pads to feed points
     - 24 mV less the block's drop
     - about 22.4 mV on VDD and 21.8 mV on VSS from the figures above, to be
       confirmed at the crossings

Until the block's drop is measured, the chip's share cannot be stated, and
the chip's grid must be planned from the block's figure once sign-off gives
it.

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
     - the chip's clock root, south edge. ``tx_clk`` is derived from it
       inside the block.
   * - ``fabN_clk_in``
     - 66.7 MHz
     - ``rx_clkN``, the forwarded clock of neighbour N through its pad,
       +/-100 ppm, asynchronous to every other clock
   * - ``pclk``
     - 50 MHz
     - APB clock, asynchronous to every other clock
   * - ``fabN_clk_out``
     - 66.7 MHz
     - output, ``tx_clk`` inverted, the block's forwarded clock for port N
   * - ``core_clk`` (shift)
     - 25 MHz
     - ``test_clk`` from the tester, the only clock of the shift mode

Insertion delay is measured from the clock's own pin. The limits are 2.7 ns
from ``core_clk`` for ``core_clk`` and ``tx_clk``, 1.5 ns from ``fabN_clk_in``
for each ``rx_clkN``, and 0.6 ns of skew within each domain. The chip balances
its clock to the ``core_clk`` pin only. The Liberty models have propagated
clocks, so their arcs already contain the block's insertion delay.

.. list-table:: Insertion delay as built, slow corner (run 010, commit ``cba65c4``)
   :header-rows: 1
   :widths: 20 16 32 32

   * - Clock
     - Limit
     - Sign-off, mean arrival
     - Own check, latest register
   * - ``core_clk``
     - 2.7 ns
     - 3.34 ns
     - 10.15 ns (skew 5.54 ns)
   * - ``tx_clk``
     - 2.7 ns
     - 6.22 ns
     - 15.99 ns (skew 1.37 ns)
   * - ``rx_clk0`` to ``rx_clk5``
     - 1.5 ns
     - 1.27 to 1.37 ns
     - up to 2.27 ns

These figures miss the limits and are listed in ``signoff/pending``. The own
check read a view SPEF that lacked 73 nets of cloned clock gates. The flow has
since changed the tree (root buffers beside the pin and the divider, clock
gates held through the repair), which has not yet reached a final layout, so
the insertion of the current flow has not been measured.

The ``tx_clk`` divider is a toggle flop clocked from the ``core_clk`` root,
ahead of the balanced tree. It needs the following from the chip.

* ``core_clk`` must run whenever ``rst_n`` is released. The divider leaves
  reset at the fourth ``core_clk`` edge after ``rst_n`` rises, together with
  the phase counter, so ``tx_clk`` rises at phases 0 and 2.
* The divider follows the rising edge of ``core_clk`` only, so the duty cycle
  of ``tx_clk`` and of the forwarded clocks does not depend on that of
  ``core_clk``.
* While ``rst_n`` is low the divider is held, and ``tx_clk`` and every
  ``fabN_clk_out`` stop.
* In the shift mode ``test_mode`` bypasses the divider, and every domain runs
  on ``test_clk``.

The fabric transmit outputs are timed at the block's pins against the
forwarded clock ``fabN_clk_out`` that the block drives beside them, so the
chip sees the divided clock at the boundary. The chip must keep each port's
data, control and clock paths from these pins to the pads matched to within
the board's share of the link budget.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low and independent. Each
may be asserted at any time and must stay low for at least 100 ns, so that
the APB side sees a core reset. Both are released through synchronizers in
the block and are not timed in the functional mode.

.. list-table:: Reset behaviour by domain
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Behaviour
   * - ``rst_n``
     - resets the core, ``tx_clk`` and every ``rx_clkN`` domain and the core
       half of the APB handshake. The buffer's packets are lost without an
       answer. ``tx_clk`` and the forwarded clocks stop, so every neighbour
       marks its link to this node faulty when its clock-loss timeout
       (``WDOG_CLOCK``) expires, and its software must clear that status bit
       to use the link again. ``loc_in_ready`` and ``loc_out_valid`` are 0.
       APB accesses end at once with ``apb_pslverr`` until the release has
       reached the ``pclk`` domain. The core leaves reset at the fourth
       ``core_clk`` edge after ``rst_n`` rises (the fifth when the first
       synchronizer flop goes metastable).
   * - ``presetn``
     - resets the APB slave, its handshake and the ``irq`` register. An
       access in flight is abandoned, and a write in flight may or may not
       take effect. Configuration, counters and traffic are untouched.
   * - port reset (bit 8+p of ``PORT_CTRL``)
     - holds port p's slice in reset. A fabric port drives ``fabN_tx_oe``,
       ``arb`` and the answer wires at 0 and keeps its forwarded clock
       running. The local port holds ``loc_in_ready`` at 0 from the cycle in
       which the bit is set and ``loc_out_valid`` from the cycle after it
       enters reset, which is up to five cycles later while the last word of
       a packet already taken is written.

``test_mode`` must be 0 in functional operation and may change only while
``rst_n`` is low. ``scan_en`` must be 0 in functional operation. In the shift
mode the reset synchronizers are bypassed and port resets are masked.

Scan
----

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 10, ``scan_in[9:0]`` to ``scan_out[9:0]``
   * - Length
     - 1,557 or 1,558 flops, 15,577 scan flops in all (floorplan check of the
       CI dry run of the RTL of ``c1e7fa6``)
   * - Shift clock
     - ``test_clk`` at 25 MHz on ``core_clk``, 62.3 us for a full load
   * - Lockup latches
     - ``sg13g2_dllrq_1`` at every change of clock domain along a chain
   * - Budgets
     - ``scan_in`` and ``scan_out`` 10 ns in and out of the 40 ns period,
       from the mean ``test_clk`` arrival

The shift protocol is the following.

#. Assert ``rst_n`` and set ``test_mode`` to 1 while it is low.
#. Release ``rst_n`` and ``presetn`` and hold them at 1.
#. Set ``scan_en`` to 1 and shift with ``test_clk`` on ``core_clk``.
#. Set ``test_mode`` to 0 only while ``rst_n`` is low again.

Only the shift mode is timed. Capture paths between the functional clock
domains are not timed, so the chip's test patterns must treat captures across
domains as unknown. In the functional SDC, where ``scan_en`` is 0, the path
from each lockup latch to the next flop's scan input keeps a bound of one shift
period (40 ns) rather than a setup check, because ``scan_en`` deselects that
input.

The eight SRAMs have no BIST in this block. Their BIST inputs are tied
inactive and no test pin reaches them, so the chip's memory test does not
cover them, and the arrays can only be exercised by packet traffic.

Port budgets
------------

Every budget is measured at the block's pins against the named clock at its
own pin. Every input is driven by ``sg13g2_buf_4`` and every output drives
10 fF.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 18 24 58

   * - Ports
     - Clock
     - Budget
   * - ``fabN_rx_*``
     - ``rx_clkN`` at ``fabN_clk_in``
     - inputs change no earlier than 2.0 ns and settle no later than 7.5 ns
       after the rising edge
   * - ``fabN_tx_*``
     - ``tx_clk_fwdN`` at ``fabN_clk_out``
     - outputs valid 6.0 ns before and held 1.5 ns after the rising edge
   * - ``loc_*``
     - ``core_clk``
     - inputs arrive 3.4 ns after the edge, outputs needed 3.0 ns before the
       next edge
   * - ``apb_*``, ``irq``
     - ``pclk``
     - 10 ns in and out
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 3.75 ns in and out, carrying no data

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Budget
   * - ``scan_in``, ``scan_out``
     - ``test_clk``
     - 10 ns in and out
   * - other data inputs and outputs
     - ``test_clk``
     - 10 ns in and out, each path bounded to 20 ns
   * - ``fabN_clk_out``
     - none
     - not timed, since it carries the inverted test clock

Setup uncertainty is 0.25 ns on ``core_clk`` and ``test_clk``, 0.4 ns on
``tx_clk``, the forwarded clocks and the receive clocks, and 0.6 ns on
``pclk``. Hold uncertainty is 0.05 ns everywhere.

The one path from pin to pin is ``loc_in_prio`` to ``loc_in_ready``, with
7.5 - 3.4 - 3.0 - 0.25 = 0.85 ns inside the block.

Fabric pads
-----------

Each fabric port shares its data wires (data, ``valid``, ``last`` and
``prio``) between the two directions through bidirectional pads, whose drivers
are enabled by ``fabN_tx_oe``. The back-channel wires and the two clocks use
separate input and output pads. The pads of one port span more than a
millimetre of the pad ring, so the chip places a buffer next to the block on
every fabric output. In the kit's bidirectional pad ``c2p`` and ``c2p_en``
present 25 fF and 24 fF, and ``fabN_tx_oe`` enables nineteen of them, so it
needs a buffer tree of its own.

The chip must hold ``fabN_rx_valid`` at 0 in two cases.

* While ``fabN_tx_oe`` is 1, so that the block does not receive its own flits
  through the pad. The gate must close no later than the pad starts to drive.
  The block ends every drive with an idle flit, so the gate opens on a low
  wire.
* While neither side drives, which happens at every change of direction. A
  weak pull-down or a keeper on the ``valid`` wire is enough, because both
  sides drive ``valid`` low in their last driven cycle.

Host interface
--------------

The host that drives the local port must remove duplicate packets by message
ID and packet number, because after an answer timeout or a reset a packet can
be accepted, and delivered, more than once. A port reset of the local port
drops a packet that the port had partly taken, without ``loc_in_nack``, and
the host must offer it again from word 0. A packet whose last word the port
has taken is delivered. A packet that the host had partly received is
delivered again in full, so the host discards an unfinished packet when word 0
of a new packet arrives on the same channel.

Views
-----

``make views`` writes the hand-off views of the final layout to
``build/views`` and checks them.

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
     - abstract with the signal pins as placed, the TopMetal1 straps as the
       supply pins ``VDD`` and ``VSS``, and an obstruction of the whole block
       on Metal1 to Metal5
   * - ``rtr_top.v``, ``rtr_top_power.v``
     - ``view_netlist``
     - the netlist without and with supply connections. Fill, spacer and tap
       cells are only in the second, and antenna cells are in both.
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
     - outline and pin order

.. list-table:: Corners of the views
   :header-rows: 1
   :widths: 24 44 32

   * - Corner
     - Liberty of cells and SRAMs
     - Parasitics
   * - ``slow_1p08V_125C``
     - slow, 1.08 V, 125 C
     - capacitance x 1.12
   * - ``typ_1p20V_25C``
     - typical, 1.2 V, 25 C
     - capacitance x 1.00
   * - ``fast_1p32V_m40C``
     - fast, 1.32 V, -40 C (SRAMs at -55 C, the kit's only fast view)
     - capacitance x 0.88

Every corner's parasitics come from one OpenRCX extraction with the kit's
pattern rules (``IHP_rcx_patterns.rules``) and the cut resistances of the
kit's technology LEF, with every capacitance scaled by the factor in the
table. This is how sign-off extracts the layout (the ``C_UNIT`` of its SPEFs),
so the views time the block as sign-off does. The kit's per-corner rules
(``ihp-sg13g2.*.magic.rules``) give about three times the capacitance on the
same wires. The project's own clock tree, typical hold and scan link checks
read these parasitics too.

Each timing model is written in an OpenROAD session that has only its own
corner loaded, because with several corners the fast model takes the slow
corner's clock to output. The models are written without the input driving
cell and without the block's 5% derates, because the chip applies its own
drivers and derates to the model's arcs. The shift mode has no model.

Every arc to an output comes twice, from the latest arrival for setup and from
the earliest for hold. The second arc carries ``min_delay_flag`` and, so that
OpenSTA keeps both, the functional mode as its ``sdf_cond``.

The fabric transmit outputs and the forwarded clocks are launched by
``tx_clk``, which the model writer cannot relate to a pin. Their arcs are
added to each model as scalar delays from the rising edge of ``core_clk``,
at the 10 fF output load. Such an arc does not say which of two ``core_clk``
edges it follows, so the model cannot time a fabric port against its
forwarded clock. That relation is met at the block's pins. ``scan_out`` has no
arc, because ``scan_en`` is held at 0 in the functional mode.

The mode SDCs are the block's own constraints. They read the sign-off
installation's SDC helper and time the local and APB ports from the mean clock
arrival at the block's registers, so they serve to time the block alone.

View check
~~~~~~~~~~

The last step of ``make views`` reads each view back with the tool that uses
it and fails on any reader warning.

* The GDS is read in KLayout. Its top cell must be ``rtr_top`` within the LEF
  outline, every pin must have a pin shape and a label on its layer,
  TopMetal1 may hold only the supply pins, and TopVia2 and TopMetal2 must be
  empty.
* The LEF is read in OpenROAD against the final layout. Its size must equal
  the die, every pin must match the layout's shapes, the supply pins must lie
  on TopMetal1, and Metal1 to Metal5 must each be covered by an obstruction,
  with none above.
* The netlist, the LEF and each model must have the same ports, and every
  output except ``scan_out`` must have an arc. The mean clock to output must
  fall from the slow to the typical to the fast model.
* The netlist with its SPEF is timed flat in OpenSTA with the functional SDC,
  and each model in a wrapper with the port budgets at the clock pins. For
  every budgeted port the worst setup and hold slack of the model must be
  within 0.05 ns of the flat slack (``RTR_MODEL_MARGIN``). Transmit outputs
  are compared through the shift of their data and forwarded clock arrivals,
  each counted from its launching edge, because flat hold launches on the
  ``tx_clk`` edge one period after the ``core_clk`` edge that the model's arc
  follows.

The margin of 0.05 ns is enough because the model is written from the same
netlist, parasitics and constraints that the flat timing reads, so the two
differ only by the model's tables at the port's slew and load and by the
scalar transmit arcs. A difference of 0.05 ns equals the hold uncertainty that
every clock already carries and is a fifth of the setup uncertainty of
``core_clk``, and the smallest budget inside the block at a port, the 0.85 ns
from ``loc_in_prio`` to ``loc_in_ready``, is seventeen times larger. The chip
must keep 0.05 ns of slack at the block's ports when it times the block
through the model.

The check has run only on the small hand-written block of the project's
tests (``tests/test_views.py``), which passes it, and on bad views made from
that block, such as a model written with three more buffers before its
output, which fail it. It has not yet run on a final layout, so neither the
margin nor the transmit arcs have been seen against the real design.

Sign-off state
--------------

The block is not signed off. The latest sign-off, run 021's pass ``p13``
(clean clone of ``f0c4188``), leaves open: detailed routing at the west edge
of the SRAM column (1,710 router violations, 185 shorts at sign-off, LVS 39
shorts), setup by 1.241 ns, hold by up to 0.066 ns on scan inputs and
``fab5_rx_ack``, clock slew at the typical corner on 32 pins, 9 electrical
pins at the SRAM address and data pins, and antennas (9 nets); its DRC deck
had not ended when the run was recorded. Its equivalence, crossing, ``sdc``,
gate-level simulation, power and static drop checks passed. Every miss stands
in ``signoff/pending`` with its figure (runs/021-port-rules.rst). The RTL
after ``f0c4188`` mends nine port rules and has no final layout yet.

.. list-table:: State of the hand-off
   :header-rows: 1
   :widths: 34 66

   * - Item
     - State
   * - Outline and pin order
     - delivered at RTL freeze, from the floorplan of commit ``269acbe``
   * - GDS, LEF, netlist, SPEF, Liberty
     - written by run 010 from a flow that has changed since; the current
       flow has no final layout yet (run 012 stopped after detailed routing
       with 2,292 violations)
   * - View check with read-back and boundary timing
     - not yet run on a final layout
   * - Static drop
     - run 019, pass ``p10``: VDD 0.13%, VSS 0.27%, fed over the TopMetal1 pin shapes
   * - Clock insertion and skew
     - measured in run 010, over the limits
