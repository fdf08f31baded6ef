Kazanlak-RTR release 1.0
========================

Release 1.0 is the hand-off of ``rtr_top`` to chip integration. It is a draft
until the release pass has run. The release commit is named in the release
record in runs/.

Content
-------

.. list-table:: Release 1.0
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - RTL
     - the RTL frozen at commit ``0a5251e`` with the timing changes of run
       011, which keep the cycle behaviour at every unit's ports and change
       no port of ``rtr_top`` (RTL of commit ``c1e7fa6``)
   * - Verification
     - the reference model, the unit benches, the self-checking testbench
       with its twelve runs, the Murphi models of the link and the buffer
       pipeline, the scan shift and four-state simulations
   * - Constraints
     - the SDC of the functional and shift modes
   * - Implementation
     - the synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and repair scripts, from which ``make signoff`` rebuilds the
       block from a clean checkout
   * - Hand-off views
     - GDS, LEF abstract, netlist, SPEF at the slow, typical and fast
       corners, Liberty models of the functional mode at the same corners,
       the SDC of each mode, and the outline and pin order, written and
       checked by ``make views``
   * - Documents
     - the specification, the interface, the integration notes, the design
       review and the protocol models

The outline and the pin order are those delivered at RTL freeze, from the
floorplan of commit ``269acbe``.

State
-----

Release 1.0 is not signed off, since no run has given SIGNOFF PASS. Unless
the release pass gives it, the views are written from the best routed database
that the pass reaches. The
integration notes, section Sign-off state, give what was checked, and the
README's target table gives each figure with its run.

Known limitations
-----------------

Function
~~~~~~~~

* A packet can be accepted, and delivered, more than once after an answer
  timeout or after a reset of either end of a link. The link model found a
  sequence with three copies, and the router sets no bound on their number.
  The host must remove duplicates by message ID and packet number, as the
  specification gives under Sender window and replay.
* After a port reset of the local port, a packet that the port had partly
  taken is lost without ``loc_in_nack``, and a packet that the host had
  partly received is delivered again in full. A packet whose last word the
  port had taken is delivered.
* The SRAMs have no BIST. Their arrays can only be tested by packet traffic.
* A priority packet does not preempt a turn, routes across the wrap at
  distance R are not used, and a bad packet from the host is counted but not
  reported to it (specification, section Limitations).

Verification
~~~~~~~~~~~~

* One mutant of 30 survives the testbench: port 2's ``claim_refused`` flag
  left out of reset. The port's flush clears the flag at the first core clock
  edge after every reset, before any output can read it, and a stronger
  mutant that keeps the flag through the whole reset also passed all twelve
  runs (run 012). That no behaviour at the ports depends on the reset of this
  flag is reasoned from the RTL and not proved.
* The view check has run only on the small test block of the project's
  tests. Its comparison of the models with flat timing has not run on a final
  layout.

Open sign-off items
~~~~~~~~~~~~~~~~~~~

Each item below stands in ``signoff/pending`` with its figure and cause.

.. list-table:: Pending items
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Latest figure
   * - ``rtr:slack``
     - run 010: setup -14.93 ns at the slow corner, recovery -4.23 ns, hold
       -2.39 ns slow, -1.17 ns typical and -0.86 ns fast in ``func``, and
       -6.42 ns in ``shift``
   * - ``rtr:electrical``
     - run 010: 2,956 pins over the slew limit (worst 8.79 ns against
       2.51 ns), 554 over the capacitance limit, 4 buffers driving 9 loads
   * - ``rtr:clocks``
     - run 010: core_clk registers at the local port's budget up to 1.02 ns
       from the mean arrival against 0.5 ns, clock slew up to 0.97 ns at the
       typical corner against 0.15 ns
   * - ``clock_tree``
     - run 010: core_clk insertion 10.15 ns and skew 5.54 ns, tx_clk
       15.99 ns and 1.37 ns, each rx_clk 1.99 to 2.27 ns, against 2.7, 0.6 and
       1.5 ns
   * - ``hold_typical``
     - run 010: the check stopped before timing, because 73 drivers of cloned
       clock gates had no parasitics in the view SPEF
   * - ``rtr:gatesim``
     - run 010: every bench run failed on both netlists. Cured in synthesis
       (run 011), with the final netlist not simulated since
   * - ``rtr:power``
     - run 010: the workload failed on the final netlist, so there is no
       power figure
   * - ``rtr:ir``
     - run 010: no static drop, for want of a power figure
   * - ``rtr:routing``
     - run 010: 1,977 detailed routing violations; run 012's release pass
       left 2,292 after nine iterations, 2,083 of them in the switch strip
   * - ``rtr:drc``
     - run 010: 133 violations of the kit's deck, 112 of them Metal2
       spacing; density not checked
   * - ``rtr:lvs``
     - run 010: 46 shorts between nets, the routing shorts
   * - ``check_floorplan/keepout``
     - run 012: 1,942 cells in the SRAMs' pin channels, where only bank
       registers and ties were planned
   * - ``rtr:record``
     - run 010 came before ``--record``, so ``runs/signoff.csv`` has no
       figures yet
