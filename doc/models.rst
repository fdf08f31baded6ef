Protocol models and reference model
===================================

The link protocol and the shared-buffer pipeline are model-checked in Murphi
before their RTL is written. The models are in ``models/`` and are checked with
Rumur (Debian package ``rumur``, version 2025.02.02). ``make model`` translates
each model, compiles the verifier with ``cc -std=c11 -O2 -mcx16 -pthread``, runs
it with four threads and a limit of five minutes, and fails when a run reports
an error, times out or does not print its closing figures. It is not part of CI.

Each model has design switches at its top. A switch set to 1 is the design. Set
to 0 it brings back a fault that the design avoids, and ``make model`` also runs
each such variant and requires the counterexample. This shows that the checks
can fail.

Results
-------

Figures from one ``make model`` run on the project machine (15 cores, four
verifier threads). Counterexample runs stop at the first error, so their state
counts vary from run to run.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``link``
     - no error
     - 440,349
     - 1,573,302
     - 24 s
   * - ``link_reset``
     - no error
     - 1,143,411
     - 3,559,957
     - 64 s
   * - ``buffer``
     - no error
     - 3,095,088
     - 9,654,536
     - 78 s
   * - ``ring``
     - no error
     - 984,375
     - 6,560,250
     - 21 s
   * - ``link_no_input_rule``
     - failed input accepted
     - 249
     - 577
     - 0 s
   * - ``link_no_four_phase``
     - both sides drive
     - 27,687
     - 74,644
     - 1 s
   * - ``link_no_low_time``
     - deadlock
     - 2,046
     - 5,469
     - 0 s
   * - ``link_no_owner_first``
     - owner yields three times
     - 51,047
     - 144,185
     - 1 s
   * - ``link_no_reset_wait``
     - both sides drive
     - 273
     - 539
     - 0 s
   * - ``link_no_reset_quiet``
     - stale acknowledge
     - 21,836
     - 52,436
     - 1 s
   * - ``buffer_no_partner_mask``
     - partners granted together
     - 65,482
     - 134,186
     - 1 s
   * - ``buffer_no_partner_claim``
     - partners both written
     - 56
     - 76
     - 0 s
   * - ``ring_no_age_limit``
     - deadlock
     - 1
     - 0
     - 0 s

The whole target takes about five and a half minutes.

Link model
----------

``models/link.m`` holds one link between an owner port (0 to 2) and a requester
port (3 to 5). Each side has a sender with both virtual channels and a receiver
with one context per virtual channel. A packet is two flits: the first carries
word 0 with its sequence bit, the last carries the CRC result. The owner sends
one normal packet, whose input check is still open when it starts (cut-through
from upstream), and one priority packet. The requester sends three normal
packets, so that the limit of two unanswered packets is reached.

The model contains:

* the arbitration levels GRANT and REQUEST, each seen through its synchronizer
  with any delay, and ``tx_oe`` on both sides;
* priority packets started inside a normal packet of the same sender;
* early NACK at the first flit (one refusal per run), late ACK or NACK at the
  last flit, one flit bit error per run;
* sequence bits, at most two unanswered packets per virtual channel, answers
  matched to the oldest unanswered packet, replay after NACK;
* answers in a back-channel queue of four entries, in arrival order;
* the answer timeout, treated as a NACK;
* the input result of a cut-through slot (pending, good or bad) and the rule
  that no CRC word is sent before it is known;
* the flit watchdog, which closes a packet whose sender stopped;
* a port reset of either side while the other side is in mid-packet
  (``link_reset`` configuration only).

Flits and answers reach the other side atomically, so the turnaround gap on the
shared wires is not modelled. A message that a state does not expect stops the
run with an error (a first flit while a packet is open, a last flit of another
packet, an acknowledge before the last flit, a full answer queue).

The checks are:

* ownership: never both ``tx_oe`` at 1;
* data: an acknowledged packet was accepted by the receiver, a packet whose
  input check failed is never accepted, an accepted copy has a good CRC and
  intact data, and an acknowledge is never applied to another packet;
* duplicates only after a reset or an answer timeout;
* bounded progress: the owner never gives up its turn three times in a row while
  it has a packet waiting;
* liveness: from every state a state is reachable in which every packet is
  acknowledged or freed, so no slot is held for ever;
* no state without an enabled rule before every packet is answered.

The model is run in two configurations because one that holds everything runs
past five minutes. ``link`` has no reset. ``link_reset`` has one port reset, one
requester packet and no bit error.

The model leaves out the packet length, idle flits, the priority order of
answers that meet (answers of each virtual channel keep their order, which is
all that matching needs), the back-off before a replay, link fault marking after
four timeouts, and route decisions. Three timing rules appear as guards, and the
RTL must meet them with its counters:

* an answer timeout occurs only when no answer of that virtual channel is still
  on its way, so ``WDOG_ANSWER`` must exceed the longest answer latency;
* the flit watchdog closes a packet only after its sender stopped, so
  ``WDOG_FLIT`` must exceed the longest gap inside a packet;
* a sender starts a packet only while at most one answer of that virtual
  channel is still on its way, which holds because a packet is at least eight
  words long and an answer takes far fewer cycles.

Buffer model
------------

``models/buffer.m`` is the buffer pipeline of one bank, cycle by cycle. It holds
two normal slots that are phase partners (phase 0) and the priority slot
(phase 3), two inputs and two outputs, each output with both virtual channels.
Output 1 stands for the local port. A packet is three words, and its route is
known once word 1 is written. The phase counter, slot table, write and read
progress, input result, reader state, stalled flag, eject flag and per-output
channels with their unanswered packets are all state. One rule is the core
clock edge. Port events (packet start, word offered, answer, age limit reached)
are separate rules between edges.

The clock edge performs, in this order: one slot claim (inputs in turn, NACK
when no slot of the class is eligible or a stalled slot has the same sender and
destination), the bank write of the slot whose phase it is, the bank read of
the granted slot whose phase it is (only a word written in an earlier frame,
and the last word only once the input result is known), freeing of failed
slots that no reader holds, partner masking (alternating), and one arbiter per
output and virtual channel.

The checks are: one write and one read per cycle at the bank, phase partners
never both written or both read, one slot read per output channel, no read
ahead of the writer, no failed slot granted, no slot freed while it is written
or read, and a liveness property that every state can reach an empty buffer.

To finish within five minutes the model allows three packets per run and one
unanswered packet per output channel (the link model covers two). The age
counter is replaced by an event that may occur for any waiting slot. Back-off,
credits and no-farther outputs are left out.

Ring model
----------

``models/ring.m`` is a ring of three nodes with two slots each. Every slot
starts full with a packet two hops away, every packet has a single best path to
the next node and no credits, and a packet is accepted only into a free slot,
else it is NACKed and stays. The hosts refill every slot that frees. With the
age limit (two steps in the model) a waiting packet is ejected to its local port
and the ring drains: the liveness property holds over 984,375 states. With
``AGE_LIMIT_ON`` set to 0 the verifier reports a deadlock in the start state.

Findings and decisions
----------------------

.. list-table::
   :header-rows: 1

   * - Case found
     - Decision
   * - Requester ends its turn and drops REQUEST. The owner takes the channel
       and drives. The requester gets a new packet and raises REQUEST while its
       synchronized GRANT is still 1, so it drives too.
     - After dropping REQUEST the requester raises it again only once it sees
       GRANT at 0.
   * - Owner takes the channel back at the end of a requester packet. The
       requester drops REQUEST and raises it again before the owner has seen
       the low level. The owner waits for REQUEST at 0 and the requester waits
       for GRANT at 1 (deadlock).
     - The requester keeps REQUEST low until the owner has seen it and driven
       (six tx cycles: two-flop synchronizer, capture and the two-cycle gap).
   * - Owner port reset while the requester sends. The owner leaves reset with
       ``tx_oe`` at 1 and both sides drive. An owner that leaves reset waiting
       for REQUEST at 0 deadlocks against a requester that is asking.
     - The owner leaves reset with ``tx_oe`` at 0 and GRANT at 0, and waits for
       a fresh REQUEST level from its synchronizer. At 1 it grants, at 0 it
       drives.
   * - A port reset ends while an acknowledge of a packet sent before the reset
       is on its way. The sequence bit restarts at 0 and the old acknowledge
       matches the new copy.
     - After a port reset the port sends no packet and ignores answers for
       ``WDOG_FLIT`` core cycles. This also lets the neighbour's watchdog close
       the packet that the reset stopped.
   * - After taking the channel back the owner sees REQUEST again and grants
       before sending, repeatedly, while its packet waits.
     - After taking the channel back the owner sends one packet before it
       grants again, if it has one.
   * - A cut-through packet is sent with a regenerated CRC, its input check
       then fails and the downstream node accepts it.
     - Confirms the input-result rule: no CRC word before the input result is
       known, and a failed slot is never replayed.
   * - Tail flits of a packet cut by a reset reach a receiver that has just
       left reset.
     - The receiver treats them as a packet and closes it as a length error
       with a NACK. Its sequence bit is random, and the matching rule makes
       this harmless.
   * - An early NACK reaches the sender while it still sends the packet.
     - A packet counts as unanswered from its first flit. The sender finishes
       it and then replays it.
   * - Answer timeouts after a reset, and a fragment NACK with a random
       sequence bit, can make the oldest packet's answer go missing while
       later answers are ignored. One packet was accepted three times.
     - Not fixed. After a reset or an answer timeout a packet can be
       delivered more than twice, and the host removes duplicates. The
       model checks only that no duplicate appears without a reset or timeout.
   * - Two partner slots present free outputs in one cycle and are both granted.
     - One of the two is masked, alternating.
   * - An input claims the partner of a slot that is being written.
     - A slot is claimed only if its partner is not being written.
   * - Three full buffers of packets for each other, single best paths, no
       credits.
     - Confirms the age limit. Without it the ring deadlocks.

Every row is also a testbench case.

Reference model
---------------

``model/rtr_model.py`` is the Python reference model of the packet rules: CRC
(zlib CRC-32 over the words, little-endian), packet build and check, the wrap
reduction, the best-path and no-farther sets, the route decision with eject,
hop limit, destination-suspect and fault rules, the header update on a fabric
output, and a small class for one node's early NACK rules. Run as a script it
prints random packets with their route decisions (``--node``, ``--radius``,
``--usable``, ``--count``, ``--seed``). ``tests/test_model.py`` checks it with
pytest against typed-in CRC values, a bitwise CRC, and a breadth-first search
over the wrapped R = 5 surface.

The model settles these points:

* The wrap vectors are the six rotations of (2R+1, -R, -R-1), which for R = 5
  are (11, -5, -6), (6, -11, 5), (-5, -6, 11), (-11, 5, 6), (-6, 11, -5) and
  (5, 6, -11). Mirrored vectors make the reduction ambiguous.
* A destination is illegal when its coordinates do not sum to zero or one of
  them exceeds R. Such a packet is ejected.
* The fault rule applies to priority packets as well.
* A slot under the fault rule that finds no free no-farther output waits on its
  lowest no-farther output.
* The stalled match compares sender and destination only (word 0 bits 14:0 and
  30:16), not the priority or sequence bit.
