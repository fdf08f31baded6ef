030: sender window mend, pass p28
=================================

A disable of an output whose flush emptied a channel's window in the cycle
of a last flit, or before it, left the sent flag of the oldest entry set on
the empty window (``rtl/rtr_link_ctrl.sv``: the update of ``sent`` on
``last_sent`` took the flag from ``sent_after_pop`` whatever the pop left).
The answer timer ran on that flag through the disable, so the next packet on
the channel timed out one cycle after its word 0 reached the output, a false
answer timeout was counted, and the packet was sent again after it had been
accepted. ``9e56ebd`` mends it: a last flit marks the oldest unsent entry left
after the cycle's pop, and nothing while the output is flushing or when no
unsent entry is left, since the flush takes entries out of the window whose
packets may still be on the wire (the transmit side stops at its next tx
update). This run adds the bench test and lays out main with the mend
(pass ``p28``).

Bench test
----------

``flush_last_flit`` (``tb/rtr_tb.sv``, run by ``tests/unit/top/run.sh``):
for each of six rounds, 40 steps in which a packet is sent to an output and
the output is disabled (or put in port reset) at a delay that grows by
1.5 ns a step, from 14 flits before the end of the packet to past its end;
the flush lasts 300 core cycles with ``WDOG_ANSWER`` at 128. After the
enable, the packet flushed, and then a next packet on the same output and
channel, must be accepted once each (the flushed one twice at most when its
last flit left before the flush), and neither ``FAULT_STATUS``'s answer
timeout bit nor ``WDOG_EVENT`` of the port may show a timeout. A round in
which the flush came before the last flit in every step, or after it in
every step, fails.

SLOTS 32, on the RTL before the mend (a worktree of ``9e56ebd~1`` with this
bench, whose stop after 25 errors was raised for the count) and with it:

.. list-table::
   :header-rows: 1

   * - Round
     - Steps with the last flit sent before the end of the flush
     - Steps failing before the mend
     - With the mend
   * - output 3, channel 0, disable, 8 words
     - 24 of 40
     - 24 (three failures each: flushed packet delivered three times, ``FAULT_STATUS[11]``, ``WDOG_EVENT[3]``)
     - pass
   * - output 3, channel 1, disable, 40 words with a host packet queued
     - 24 of 40
     - none
     - pass
   * - output 4, channel 1, disable, 8 words
     - 24 of 40
     - 24
     - pass
   * - output 1 (owner), channel 1, disable, 8 words
     - 18 of 40
     - none
     - pass
   * - output 3, channel 0, port reset
     - 11 of 40
     - the first step only, the stale flag that the round before left
     - pass
   * - output 1, channel 1, port reset
     - 18 of 40
     - none
     - pass

With the mend the test passes at SLOTS 32, 40 and 48 (1.31 ms of simulated
time, about 80 s each on this machine). The sign-off command's bench on
``9e56ebd`` (``signoff run --only lock,design,bench``) passed 22 of 22 items,
160.18 core cycles per packet and 21.89 cycles of latency, as before.

What the test does not reach: in this bench the queued packet's word 0
reaches the output only in the first cycle of the flush, so the two-entry
flush of the reported sequence (the flush takes the packet being sent, then
the next packet, while the first one's last flit leaves) is not produced;
the round checks the same rules on a one-entry flush. A port reset holds the
transmit half in reset before its flush begins (``rtr_fabric_port``), so no
last flit can follow its flush; its rounds pass on both RTLs. On the owner
output 1 the abort stopped the last flit in every step that the flush met.

Pass p28
--------

``make signoff`` on a clean clone of ``9e56ebd`` at 14 threads, from
synthesis (the RTL changed, so no stage of an earlier pass could be taken
up). Figures from the pass's logs:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement (``3_4``)
     - setup -0.67 ns, TNS -6.07 ns after the repair
   * - tree (``4_1``)
     - setup -0.352 ns (TNS -106.5) after the repair; fast hold -0.090 ->
       +0.051 ns in its session
   * - global routing stage
     - no overflow after 21 of 60 iterations, Metal2 at 73.39%, 13,038,386
       um; timing repair -0.716 ns (TNS -147.8, 4,836 s); 2,720 macro diodes
       before it, worst 26.77 um from an SRAM pin, 21 beyond 20 um
   * - ``route_again``
     - 112,478 signal nets routed again, 8,125 clock nets keep their routes;
       setup on the routes -1.678 ns (TNS -391.9) before, -1.793 ns (TNS
       -398.9) after the antenna repair; 28,790 setup-critical nets, 17,374
       loads with their own margin
   * - hold sessions (with the fast sessions' added uncertainty)
     - fast func -0.353 -> -0.083 ns (1,117 buffers; 1 scan input and 370
       held loads buffered); typical func +0.036 -> +0.087 ns; fast shift
       -0.269 -> +0.051 ns (84); typical shift -0.290 -> +0.060 ns (16).
       Macro diodes after the sessions' legalization: worst 231.10 um from
       an SRAM pin, 156 beyond 20 um
   * - detailed routing
     - 100,011 violations after iteration 0 (``p27``: 75,278; ``p26``,
       whose clock nets were routed again too: 100,198); iteration 1
       running when this was written

The view of setup that ``route_again`` prints before it routes (-1.678 ns)
is 0.96 ns worse than the repair's last figure in the stage (-0.716 ns); in
``p27`` the two agreed (-0.908 ns). The cause was not looked into. The fast
session's last figure misses its own margin at -0.083 ns; its legalization
moved diodes up to 231 um from their SRAM pins (``p27``: 115.64 um).

Picture: ``030-grt-p28.png``, the database after the hold sessions
(standard cells grey, SRAMs green), drawn by ``scripts/layout_picture.py``.
No sign-off figure of ``p28`` exists when this is written; ``p24`` (run 028)
stays the last layout through sign-off.
