Kazanlak-RTR interface
======================

This document gives what is seen at the ports and registers of ``rtr_top``.
The packet format, routing and link rules behind it are in the Kazanlak-RTR
specification. Ports 0 to 5 are the fabric ports and port 6 is the local port,
and N stands for a fabric port number from 0 to 5.

Ports
-----

The module header lists the ports in the order of this table, with the six
fabric ports in turn, each receive group before its transmit group.

.. list-table:: Top-level ports
   :header-rows: 1
   :widths: 26 6 6 14 48

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - is ``core_clk``
     - core clock, 133 MHz, and ``test_clk`` (25 MHz) in the shift mode
   * - ``rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``core_clk`` for every clock, bypasses the divider and the
       reset synchronizers and masks port resets
   * - ``fabN_clk_in``
     - in
     - 1
     - is ``rx_clkN``
     - neighbour's forwarded clock, 66.7 MHz +/-100 ppm
   * - ``fabN_rx_data[15:0]``
     - in
     - 16
     - ``rx_clkN``
     - flit data
   * - ``fabN_rx_valid``
     - in
     - 1
     - ``rx_clkN``
     - flit valid, low for an idle flit
   * - ``fabN_rx_last``
     - in
     - 1
     - ``rx_clkN``
     - last flit of a packet
   * - ``fabN_rx_prio``
     - in
     - 1
     - ``rx_clkN``
     - flit belongs to the priority channel
   * - ``fabN_rx_arb``
     - in
     - 1
     - ``rx_clkN``
     - level, the neighbour's REQUEST on ports 0 to 2 and its GRANT on ports
       3 to 5
   * - ``fabN_rx_ack``
     - in
     - 1
     - ``rx_clkN``
     - acknowledge from the neighbour, one cycle long
   * - ``fabN_rx_nack``
     - in
     - 1
     - ``rx_clkN``
     - refusal (NACK) from the neighbour, one cycle long
   * - ``fabN_rx_ackvc``
     - in
     - 1
     - ``rx_clkN``
     - channel of the answer, 1 for priority
   * - ``fabN_rx_ackseq``
     - in
     - 1
     - ``rx_clkN``
     - sequence bit of the answered packet
   * - ``fabN_clk_out``
     - out
     - 1
     - is ``tx_clk_fwdN``
     - forwarded clock, ``tx_clk`` inverted
   * - ``fabN_tx_data[15:0]``
     - out
     - 16
     - ``tx_clk_fwdN``
     - flit data
   * - ``fabN_tx_valid``
     - out
     - 1
     - ``tx_clk_fwdN``
     - flit valid
   * - ``fabN_tx_last``
     - out
     - 1
     - ``tx_clk_fwdN``
     - last flit of a packet
   * - ``fabN_tx_prio``
     - out
     - 1
     - ``tx_clk_fwdN``
     - flit belongs to the priority channel
   * - ``fabN_tx_oe``
     - out
     - 1
     - ``tx_clk_fwdN``
     - 1 while this side drives the shared data wires (data, valid, last,
       prio)
   * - ``fabN_tx_arb``
     - out
     - 1
     - ``tx_clk_fwdN``
     - level, GRANT to the neighbour on ports 0 to 2 and REQUEST on ports
       3 to 5
   * - ``fabN_tx_ack``
     - out
     - 1
     - ``tx_clk_fwdN``
     - acknowledge of a received packet, one cycle long
   * - ``fabN_tx_nack``
     - out
     - 1
     - ``tx_clk_fwdN``
     - refusal (NACK) of a received packet, one cycle long
   * - ``fabN_tx_ackvc``
     - out
     - 1
     - ``tx_clk_fwdN``
     - channel of the answer
   * - ``fabN_tx_ackseq``
     - out
     - 1
     - ``tx_clk_fwdN``
     - sequence bit of the answered packet
   * - ``loc_in_data[31:0]``
     - in
     - 32
     - ``core_clk``
     - ingress word
   * - ``loc_in_valid``
     - in
     - 1
     - ``core_clk``
     - the host offers a word
   * - ``loc_in_last``
     - in
     - 1
     - ``core_clk``
     - last word of the packet (its CRC word)
   * - ``loc_in_prio``
     - in
     - 1
     - ``core_clk``
     - the word belongs to the priority channel
   * - ``loc_in_ready``
     - out
     - 1
     - ``core_clk``
     - the port takes the offered word
   * - ``loc_in_nack``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse refusing the packet whose word 0 was taken in the
       previous cycle
   * - ``loc_out_data[31:0]``
     - out
     - 32
     - ``core_clk``
     - egress word
   * - ``loc_out_valid``
     - out
     - 1
     - ``core_clk``
     - the port offers a word
   * - ``loc_out_last``
     - out
     - 1
     - ``core_clk``
     - last word of the packet
   * - ``loc_out_prio``
     - out
     - 1
     - ``core_clk``
     - the word belongs to the priority channel
   * - ``loc_out_error``
     - out
     - 1
     - ``core_clk``
     - the packet is bad, only together with ``loc_out_last``
   * - ``loc_out_ready``
     - in
     - 1
     - ``core_clk``
     - the host takes the offered word
   * - ``pclk``
     - in
     - 1
     - is ``pclk``
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - none
     - APB reset, active low, asserted asynchronously
   * - ``apb_paddr[11:0]``
     - in
     - 12
     - ``pclk``
     - byte address; an address with bits [1:0] other than 0 is undefined
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control
   * - ``apb_pwdata[31:0]``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - the access was refused during core reset, with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - level, OR of the enabled ``FAULT_STATUS`` bits
   * - ``scan_en``
     - in
     - 1
     - ``test_clk``
     - scan shift enable
   * - ``scan_in[9:0]``
     - in
     - 10
     - ``test_clk``
     - scan chain inputs
   * - ``scan_out[9:0]``
     - out
     - 10
     - ``test_clk``
     - scan chain outputs

The block has no inout port. The two data groups of a fabric port share board
wires through the chip's pads, and ``fabN_tx_oe`` enables the pad drivers.

Timing at the pins
------------------

Every budget below is measured at the block's pins, against the named clock at
its own pin.

.. list-table:: Pin budgets in the functional mode
   :header-rows: 1
   :widths: 18 22 60

   * - Ports
     - Clock
     - Budget
   * - ``fabN_rx_*``
     - ``rx_clkN`` at ``fabN_clk_in``
     - inputs change no earlier than 2.0 ns and settle no later than 7.5 ns
       after the rising edge, and, except ``fabN_rx_arb``, are captured on
       the next rising edge
   * - ``fabN_tx_*``
     - ``tx_clk_fwdN`` at ``fabN_clk_out``
     - outputs are valid 6.0 ns before and held 1.5 ns after the rising edge
   * - ``loc_*``
     - ``core_clk``
     - inputs arrive 3.4 ns after the edge, outputs are needed 3.0 ns before
       the next edge
   * - ``apb_*``, ``irq``
     - ``pclk``
     - inputs arrive 10 ns after the edge, outputs are needed 10 ns before
       the next edge
   * - ``scan_en``, ``scan_in``, ``scan_out`` (shift mode)
     - ``test_clk``
     - 10 ns in and out

Setup uncertainty is 0.25 ns on ``core_clk`` and ``test_clk``, 0.4 ns on
``tx_clk``, the forwarded clocks and ``rx_clk0`` to ``rx_clk5``, and 0.6 ns on
``pclk``. Hold uncertainty is 0.05 ns everywhere. ``rst_n`` and ``presetn``
are not timed in the functional mode because their release is synchronized
inside the block, and ``test_mode`` is static. In the shift mode ``rst_n`` and
``presetn`` are held at 1. The driving cells and loads of the ports are given
in the specification, section Port loads.

Fabric ports
------------

A fabric port follows the link protocol of the specification. At the pins it
looks as follows.

* Transmit outputs change on the falling edge of ``fabN_clk_out`` (the rising
  edge of ``tx_clk``), and the neighbour samples them on the rising edge. A
  flit, an answer strobe and every change of ``fabN_tx_arb`` or
  ``fabN_tx_oe`` last one or more whole periods of ``fabN_clk_out``.
* Receive inputs except ``fabN_rx_arb`` are sampled on the rising edge of
  ``fabN_clk_in``. ``fabN_rx_arb`` goes from the pin into a two-flop
  synchronizer on ``core_clk``. An answer
  strobe is one period of ``fabN_clk_in`` long, and ``fabN_rx_ack`` and
  ``fabN_rx_nack`` are never 1 together.
* ``fabN_tx_valid``, ``fabN_tx_last`` and ``fabN_tx_prio`` are 0 while
  ``fabN_tx_oe`` is 0. The last cycle with ``fabN_tx_oe`` at 1 carries an idle
  flit.
* While the port is in reset, or the core is, ``fabN_tx_oe``,
  ``fabN_tx_arb``, the answer outputs and the flit outputs are 0. The
  forwarded clock keeps running during a port reset and stops during a core
  reset.
* After a port reset, and after a disable that cut a packet short, the port
  sends no packet for ``WDOG_FLIT`` + 32 core cycles and ignores the answers
  that arrive meanwhile.

A turn of the channel from an idle owner (port 0 to 2) to the requester and
back, as seen at the owner's pins, is this sequence:

#. ``fabN_rx_arb`` (REQUEST) rises.
#. ``fabN_tx_arb`` (GRANT) rises, at the earliest on the first tx edge after
   REQUEST has passed the synchronizer. ``fabN_tx_oe`` has been 0 for at
   least one tx cycle.
#. Flits arrive on ``fabN_rx_*`` while the requester has packets.
#. REQUEST falls at least one tx cycle after the requester's last flit and
   its closing idle flit.
#. GRANT falls, and at least two tx cycles after the owner has seen REQUEST
   fall it may raise ``fabN_tx_oe`` and send.

When the owner has a packet waiting while the requester sends, GRANT falls as
soon as a flit of the requester's turn has arrived. The requester finishes its
current packet, with a priority packet embedded in it if one is open, and
then ends its turn as in steps 4 and 5. The owner then sends one packet before
it grants again, even when REQUEST has risen once more, except in the quiet
time after a port reset or a disable, when it grants again at once.

A requester (port 3 to 5) shows the mirror image. It raises REQUEST, drives
``fabN_tx_oe`` and flits from the first tx edge after GRANT has passed its
synchronizer, and ends its turn with an idle flit, ``fabN_tx_oe`` at 0 and then
REQUEST at 0. It raises REQUEST again only after it has seen GRANT at 0, and
no sooner than six tx cycles after REQUEST fell.

After a reset the two sides find the channel again as follows.

* An owner leaves reset with ``fabN_tx_oe`` and GRANT at 0 and discards the
  flits it receives until it first grants. When it sees REQUEST at 0 for two
  tx cycles it may drive. When REQUEST stays at 1 and no valid flit arrives
  for 127 tx cycles, it grants.
* A requester leaves reset with ``fabN_tx_oe`` and REQUEST at 0. Four tx
  cycles later, once it sees GRANT at 0, it raises REQUEST for one turn,
  whether or not it has a packet, and discards the flits it receives until
  that turn has ended.

Local port
----------

Both directions use a valid and ready handshake on ``core_clk``. A word moves
at a rising edge at which valid and ready are both 1. Once valid is raised, the
offering side keeps valid, data, ``last``, ``prio`` and (egress)
``loc_out_error`` unchanged until the word has moved. Ready may be 1 without
valid. In each direction at most one normal and one priority packet are open,
and the words of the two may alternate in any order, each word tagged by its
``prio`` bit.

Ingress
~~~~~~~

``loc_in_ready`` refers to the channel of the offered word and may follow
``loc_in_prio`` in the same cycle. For each channel it is a ready register of
the port, or, while word 0 waits for its claim, the buffer's registered claim
answer for that channel gated by a register of the port that holds the spacing
and room checks. The port takes the words of one channel four to seven cycles
apart while the host offers them, since each word also waits for its slot's
phase.

For word 0 of a packet, the port reads the offered word and claims a slot
before taking it, so ``loc_in_ready`` stays 0 until the claim is answered.
The claim is raised in the second cycle and answered at the second clock edge
after it, or up to 13 cycles later when other inputs claim too. Word 0 is taken
in the cycle in which the answer arrives, whether the claim was granted or
refused, unless the previous word of the channel was taken less than four
cycles before or still waits for the bank. While the port is enabled, word 0
is therefore taken no earlier than the fourth cycle in which it is offered and
no later than the 17th. While it is disabled, word 0 is taken in the second
cycle and refused. If the packet is refused,
``loc_in_nack`` is 1 for the one cycle after word 0 was taken. The port claims
for the next packet of a channel while the last word of the previous one
still waits for the bank, so word 0 of the next packet may be taken four
cycles after that last word. The host must still offer the rest of the packet
through ``loc_in_last``, and the port takes and discards it. Whether to send
the packet again, and when, is the host's choice.

The host supplies the whole packet, CRC word included. The port does not check
the CRC. A packet whose length field is outside 8 to 40 or differs from its
word count is bad. It is counted in ``CRC_ERR[6]`` and leaves the node flagged
as bad, and the host is not told.

The fastest ingress sequence, with no other claim in the way:

.. list-table:: Ingress example
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Host
     - Port
   * - 1
     - offers word 0 (normal)
     - ready 0, reads word 0
   * - 2
     - holds word 0
     - ready 0, claims a slot
   * - 3
     - holds word 0
     - ready 0, claim in its second stage
   * - 4
     - holds word 0
     - claim answered, ready 1, word 0 taken
   * - 5
     - offers word 1
     - ``loc_in_nack`` 0, so the packet is accepted, ready 0
   * - 6 to 7
     - holds word 1
     - ready 0
   * - 8
     - holds word 1
     - ready 1, word 1 taken, four cycles after word 0

Egress
~~~~~~

The port offers at most one word per cycle, choosing a priority word over a
normal word whenever both are ready. Every ``loc_out_*`` output comes from a
register. A word once offered stays until taken.
Words arrive from the buffer at one per frame per channel, so gaps are normal.
The last word of every packet has ``loc_out_last``, and ``loc_out_error`` is 1
with it when the packet is bad. A bad packet may be shorter than its length
field, and its last word is then simply the last word that was written. Every
word is delivered as it arrived at this node, CRC word included. The slot is
released, and ``PKT_OUT[6]`` counts, when the host takes the last word. The
host may hold ``loc_out_ready`` at 0 for as long as it likes.

An exception packet (ejected here) is recognized by a destination other than
``NODE_ID`` or by eject set in word 1.

When the port is disabled, it still delivers words, those that arrive
meanwhile included, until its output register is empty, and the one word, if
any, that enters it in that cycle. Once its output register is empty it
drops the rest of the packets in progress, which are NACKed and offered again
from word 0 once the port is enabled again. Packets for the local output wait
in the buffer meanwhile. A port reset also abandons the packet in progress,
which is offered again in full after the reset. In both cases the host sees a
word 0 while a packet of the same channel is still open, and must discard the
unfinished packet.

APB
---

The slave follows APB3 without ``pprot`` or ``pstrb``. Every access, to any
address from 0x000 to 0xFFF and including ``ID``, passes through the handshake
to the core, so an access outside core reset takes 2 to 9 wait states and
completes within 10 ``pclk`` cycles of its setup phase. The number of wait
states within that range depends on the phase of the two clocks and is
otherwise free. Undefined addresses read 0 and ignore writes without an error,
and so do reserved bits. ``apb_pslverr`` is 1 only for an access refused during
core reset, which reads 0 and writes nothing.

Registers
---------

All registers are 32 bits wide at word addresses. All except ``ID`` live in
the core domain and are reset by ``rst_n``. A core-side write takes effect in
the next core cycle. A fabric port registers its reset bit of ``PORT_CTRL``
once more, so its reset follows the bit one core cycle later, as given in the
specification, section Resets.

.. list-table:: Registers
   :header-rows: 1
   :widths: 12 18 8 14 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5254_5201
     - [31:0] block identification
   * - 0x004
     - ``NODE_ID``
     - RW
     - 0x0500_0000
     - [4:0] x, [12:8] y, [20:16] z (two's complement), [26:24] radius R
   * - 0x008
     - ``PORT_CTRL``
     - RW
     - 0x0000_007F
     - [6:0] port enable, [14:8] port reset (port p held in reset while bit
       8+p is 1)
   * - 0x00C
     - ``FAULT_STATUS``
     - RW1C
     - 0x0000_0000
     - [5:0] link faulty, [13:8] answer timeout seen, [16] eject seen
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0x0000_0000
     - bit positions of ``FAULT_STATUS``
   * - 0x014
     - ``WDOG_FLIT``
     - RW
     - 0x0000_0100
     - [15:0] flit timeout in core cycles, 0 off
   * - 0x018
     - ``WDOG_ANSWER``
     - RW
     - 0x0000_0400
     - [15:0] answer timeout in core cycles, 0 off
   * - 0x01C
     - ``WDOG_CLOCK``
     - RW
     - 0x0000_0040
     - [15:0] clock-loss timeout in core cycles, 0 off, otherwise at least 4
   * - 0x020
     - ``AGE_INTERVAL``
     - RW
     - 0x0000_1000
     - [15:0] age limit in units of 16 core cycles, 0 off
   * - 0x100 + 4p
     - ``PKT_IN[p]``, p = 0 to 6
     - RW
     - 0
     - [15:0] packets claimed on input p
   * - 0x120 + 4p
     - ``PKT_OUT[p]``, p = 0 to 6
     - RW
     - 0
     - [15:0] packets acknowledged on output p
   * - 0x140 + 4p
     - ``NACK_SENT[p]``, p = 0 to 6
     - RW
     - 0
     - [15:0] NACKs sent by input p
   * - 0x160 + 4p
     - ``CRC_ERR[p]``, p = 0 to 6
     - RW
     - 0
     - [15:0] packets of input p closed as bad
   * - 0x180 + 4p
     - ``WDOG_EVENT[p]``, p = 0 to 5
     - RW
     - 0
     - [15:0] watchdog events on port p
   * - 0x1A0
     - ``EJECT_COUNT``
     - RW
     - 0
     - [15:0] exception packets taken by the host

A faulty link bit is set by a clock loss or by four answer timeouts in a row,
and while it is set the link is not used for routing. An answer timeout bit is
set by every answer timeout on its port, and the eject bit by every event of
``EJECT_COUNT``. Writing 1 clears a bit. When a write clears a bit in the same
core cycle as an event sets it, the bit stays set. ``irq`` is the OR of
``FAULT_STATUS`` and ``IRQ_ENABLE`` bit by bit, passed through a synchronizer
into ``pclk`` and held at 0 while ``presetn`` is asserted.

The counters are 16 bits wide, wrap at 0xFFFF and may be written with any
value. Their events are defined as follows.

* ``PKT_IN[p]`` counts a claim granted on input p.
* ``PKT_OUT[p]`` counts an ACK matched on fabric output p, or the host taking
  the last word on the local output. At most one answer reaches an output in
  a cycle, so the two channels never count in the same cycle.
* ``NACK_SENT[p]`` counts a NACK put on ``fabN_tx_nack``, early or late, or a
  pulse of ``loc_in_nack``.
* ``CRC_ERR[p]`` counts a packet of input p found bad, by CRC, length or
  format, or closed by the watchdog. Packets closed by a port reset are not
  counted, and neither is a packet refused at word 0 (early NACK), whatever
  follows of it.
* ``WDOG_EVENT[p]`` counts each close by the flit timeout or by a clock loss
  on port p, once per event even when it closes open packets of both
  channels, and each answer timeout on port p. A clock loss with no packet
  open sets the faulty bit but is not counted.
* ``EJECT_COUNT`` counts a good packet that was routed here as an exception
  (eject set, hop limit 0, illegal destination or no usable output) or marked
  by the age limit, when the host takes its last word. A bad packet, flagged
  with ``loc_out_error``, and a packet for this node are not counted.

Every event counts once, and when several events of one counter fall in the
same cycle, all of them are counted. A read returns the value at the start of
the core-side access cycle.

Meeting requests
----------------

.. list-table:: Requests that meet on one address or resource
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two inputs claim slots in one cycle, in one bank or as phase partners
     - One claim is served per cycle, in round-robin order over the fourteen
       input and channel pairs, and the others wait with word 0 held. A slot
       whose partner is being written is not offered. Which eligible slot is
       taken is free.
   * - A slot is freed in the cycle of a claim
     - The freed slot can be claimed from the next cycle.
   * - A claim follows one refused for a stalled match in the cycle before
     - It is refused if it needs the slot that the refused claim took. That
       slot is free again in the next cycle.
   * - Two phase partners present outputs in one cycle (40 and 48 slots)
     - One is masked, alternating between the two on successive meetings.
       The masked slot counts as stalled.
   * - Two slots present one output and channel
     - Round robin. The normal and the priority arbiter of an output are
       separate, and both may grant in one cycle.
   * - Two outputs want one slot
     - Cannot happen, because a slot presents one output per cycle.
   * - A new packet matches, in the second stage of its claim, a slot that
       is granted in the same cycle
     - The match uses the slot states at the start of the cycle, so the
       packet is refused.
   * - The age limit expires in the cycle of a grant
     - The grant wins, and the slot is not ejected.
   * - A priority word and a normal word are ready for one output
     - The priority word goes first. A fabric output switches only between
       words, and the local output decides when it offers the next word.
   * - Two answers are ready for one tx cycle
     - The priority answer goes first and the other follows in the next tx
       cycle. Answers of one channel keep the order of their packets.
   * - An answer arrives in the cycle of its packet's timeout
     - The answer wins, and no timeout is counted.
   * - A NACK arrives while its slot is still being read
     - The read completes, and the slot waits from its end for the back-off
       of 16 core cycles before it is allocated again.
   * - An answer arrives for a copy already replayed after a timeout
     - An answer must reach the port before its packet's timeout, so
       ``WDOG_ANSWER`` must exceed the neighbour's answer time. A later answer
       can be matched to a later packet with the same sequence bit.
   * - A port reset meets a grant to that output
     - The grant is treated as NACKed. No word is sent, and the slot waits
       for the back-off and is allocated again.
   * - A port reset of an owner port meets a requester turn
     - GRANT falls at once. The requester finishes its packet, which is
       discarded, and the owner takes the channel back when REQUEST falls.
   * - REQUEST rises while an idle owner starts a packet
     - The owner sends its packet and grants at its end.
   * - REQUEST is up again when the owner has just taken the channel back
     - The owner sends one waiting packet first and grants at its end.
   * - A priority packet is ready for an owner output whose channel the
       requester holds
     - GRANT falls once a flit of the requester's turn has arrived. The
       priority packet leaves after the requester's current packet has ended
       and the channel has turned.
   * - A priority packet is ready for an output that is sending a normal
       packet while the other side waits for the channel
     - The priority packet is embedded in the normal packet, and the channel
       turns at the end of the normal packet.
   * - An early NACK arrives while its packet is still being sent
     - The packet is sent to its end. It is then replayed after the back-off.
   * - The enable bit of a fabric output is cleared while it sends
     - The packet is cut at once, and every unanswered or partly sent packet
       of the output is treated as NACKed.
   * - The enable bit of a fabric output is cleared in the cycle of a grant
       to that output
     - The grant is treated as NACKed. No word is sent, and the slot waits
       for the back-off and is allocated again.
   * - A flit arrives in the cycle the flit timeout closes the packets
     - The close stands, because the timeout was decided from the count of
       the cycle before. A flit that arrives one cycle earlier restarts the
       count and the packet stays open.
   * - ``PORT_CTRL`` changes while a claim or a grant is decided
     - The decision uses the value as it stands in that cycle.
   * - ``NODE_ID`` changes while packets are routed
     - Decisions taken from the next cycle use the new value. Stored
       decisions stand.
   * - An APB write meets a counter event in one core cycle
     - The written value wins and the event is lost.
   * - An APB read meets a counter event
     - The read returns the value before the event.
   * - A clearing write to ``FAULT_STATUS`` meets the event that sets the bit
     - The bit stays set.
   * - An APB access during core reset
     - It completes at once with ``apb_pslverr`` at 1, read data 0 and no
       write. An access in flight when ``rst_n`` falls ends the same way.
   * - An APB access starts just after ``rst_n`` rises
     - It may end with ``apb_pslverr`` until the core's reset release has
       reached ``pclk``, at most 8 ``pclk`` cycles after ``rst_n`` rises.
       After that accesses complete normally.
   * - An APB access starts just after ``presetn`` rises
     - ``apb_pready`` stays 0 until the slave's reset release, and then the
       access completes normally.
   * - A word is offered on the local port during core reset
     - ``loc_in_ready`` is 0 until both the reset and its synchronized release
       have ended, from the third core cycle after ``rst_n`` rises at the
       earliest. ``loc_out_valid`` is 0 meanwhile. A packet taken from then on
       is routed with every enabled fabric output usable, and waits in the
       buffer until the slice of its output has left reset.
   * - A word is offered on the local port when bit 14 of ``PORT_CTRL`` is set
     - ``loc_in_ready`` is 0 from the cycle in which the bit is set, so no
       word moves in it. A packet whose last word has already moved is kept
       and delivered. ``loc_out_valid`` falls in the cycle after the port
       enters reset, which is the cycle in which the bit is set or, while the
       last word of a packet already taken waits for its bank phase, up to
       five cycles later. Both stay 0 at least until the cycle after the bit
       is cleared.
