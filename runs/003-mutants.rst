003: mutants against the bench
==============================

The bench first passed all twelve runs with the bench of commit ``c2c3402``,
on a tree whose buffer changes were committed later. The sign-off's mutant
check was then run on that tree with ``signoff run signoff/rtr.toml
--only bench,coverage,mutants``. It draws 30 mutants over all modules and 20
more in control logic, and a mutant is caught when a run fails or hangs.

First draw
----------

::

    PASS  coverage     3 of 3 items passed, 54 s
    FAIL  mutants      1 of 2 items passed, 449 s
          fail all: 63.333 % (at least 85), 19 of 30 caught

The survivors were mostly checks that the bench did not make: which of two
free best paths an idle router takes, refilling and draining every slot, a
link that loses its clock twice, the forwarded clock during core reset, a
priority packet delivered while the host stalls the normal channel, PKT_OUT
against the copies acknowledged, fragments on disabled inputs, and the replay
of a second packet after its predecessor lost its answer. Each was added to
``tb/rtr_tb.sv`` and was seen to fail on at least one mutant.

Second draw
-----------

The second draw ran with the bench of commit ``bbd675d``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First draw
     - Second draw
     - Bar
   * - mutants caught, all modules
     - 19 of 30
     - 22 of 30
     - 26
   * - mutants caught, control logic
     - 14 of 20
     - 19 of 20
     - 14
   * - line coverage
     - above 90%
     - 96.4%
     - 90%
   * - branch coverage
     - above 90%
     - 94.3%
     - 90%
   * - Verilator CPU time of the twelve runs
     - not read
     - 3.39 s
     - 40 s

Survivors
---------

The eight survivors of the second draw change no behaviour that the
specification states, so no check can be written for them from it:

- ``rtr_route_unit``: the stored no-hops flag is used only when word 1 comes
  less than three cycles after word 0, which the link rate never allows.
- ``rtr_flit_assembler``, ``rtr_route_hint``, ``rtr_bank``: a register that
  loses its reset is cleared in the first cycles after reset while everything
  it feeds is still held in reset.
- ``rtr_round_robin``: the claim pointer off by one changes only the order of
  claims made in the same cycle, which asynchronous links cannot line up.
- ``rtr_reset_sync`` (clock-loss monitor of port 3): the monitor leaves reset
  one cycle early.
- ``rtr_clock_mux``: it acts only with ``test_mode`` at 1, which the
  functional bench never sets.
- ``rtr_slot_table``: a cut-through read slips one frame behind the writer,
  which adds at most four cycles and stays inside the latency limit.

The check stays open in ``signoff/pending``. Catching more of them needs the
specification to pin down cycle timing after reset or a functional run in test
mode.

Third draw
----------

The timing changes of commits ``6c7d7ac`` and ``2985040`` moved the draw. At
``2985040`` the check caught 21 of 30 mutants over all modules and 18 of 20 in
control logic (``make ci`` on a clean clone), with line and branch coverage at
95.8% and 93.0%. Besides the survivors above, two are new and not yet
analysed: ``word0_arrived`` in ``rtr_fabric_port`` losing its reset, and a
stuck term of the CRC start in ``rtr_flit_assembler`` (control draw).

Fourth draw
-----------

Two checks were added to the ``core_reset`` run, both with ``test_mode`` at 1,
where every fabric port's receive side runs on ``core_clk`` and the reset
synchronizers are bypassed. After a one-cycle reset, a requester port whose
first turn has nothing to send must drop ``fabN_tx_oe`` within two cycles. The
same packet, arriving at the same point of the frame, must reach the host in
the same number of cycles whichever bank and port it uses (21.87 cycles in
bank 3, bank 4 and port 0). Each was seen to fail on its mutant, both applied
by hand to a copy of the RTL and in the sign-off draw: the route hint's hold
counter without reset kept the turn for 7 cycles, the bank 3 read slip took
25.87 cycles and the rx clock mux inverted in test mode 17.87.

With them, ``signoff run --only lock,design,bench,mutants`` on the working
tree of commit ``269acbe`` caught 26 of 30 mutants (86.7%) and 20 of 20 in
control logic, with all twelve runs passing. The bench read 38.7 s of Verilator
time in that run and 35.5 s in a bench-only run, both while a detailed route
used eight cores, against the 40 s limit.

Four survivors remain. The assembler's ``claim_refused`` and the bank's
``read_enable_q`` without reset are cleared by their own inputs within every
reset, and a 2 ns test-mode reset during a bank 4 read did not expose the
second. The claim pointer inverted reorders only claims made in one cycle. The
port 3 clock-loss monitor leaving reset one cycle early is visible only through
``FAULT_STATUS`` and ``irq``, for which the specification gives no exact cycle.
The new checks run traffic in test mode, which the specification does not
describe beyond its clocks and resets, and the second compares banks and ports
with each other rather than with a figure of the specification.
