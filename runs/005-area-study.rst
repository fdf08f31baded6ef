005: where the area goes
========================

The first synthesis gave about twice the standard-cell area that the plan
estimated, so the RTL of commit ``b3240de`` with the buffer edits of
``6574b18`` was synthesized again the way the flow does it (ORFS, ABC_AREA = 1,
hierarchical), module by module, to find the cause and the cheapest savings.
Logic cells are all cells except buffers and ties, and area is standard-cell
area without the SRAMs. The figures are from synthesis alone.

.. list-table::
   :header-rows: 1

   * - Module, with submodules
     - Instances
     - Flops
     - Logic cells
     - Area (um2)
   * - ``rtr_top``
     - 1
     - 13,549
     - 100,277
     - 1,406,507
   * - ``rtr_fabric_port``
     - 6
     - 7,911
     - 53,579
     - 780,426
   * - ``rtr_buffer``
     - 1
     - 4,268
     - 38,323
     - 496,030
   * - ``rtr_counters``
     - 1
     - 683
     - 4,242
     - 66,860
   * - ``rtr_local_port``
     - 1
     - 523
     - 3,315
     - 49,721

Two causes stand out. The library has no flip-flop with an enable, and 83% of
the flops (11,185) have one, so each of those bits carries a multiplexer. And
the architecture itself holds about 12,000 flops: elastic FIFOs, CRC state per
channel, word and egress queues, bank registers and slot state. At the scan
flop's 63.5 um2 these alone take about 0.79 mm2, which is the plan's estimate
for the whole block.

Savings measured
----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Logic cells
     - Area (um2)
     - Visible at the pins
   * - clock gates inferred in synthesis (``clockgate``, groups of 3 or more)
     - -19,104
     - -145,500
     - no
   * - slot table stores sender and destination in 9 bits
     - -2,024
     - -33,200
     - yes, for destinations off the surface
   * - egress queue of 3 words per channel
     - -1,284
     - -28,300
     - no
   * - slot table drops its copy of the route decision
     - -538
     - -15,800
     - no
   * - CRC state resets to 0 and loads ones with the first flit
     - -864
     - -3,400
     - no

With clock gates and the four RTL changes together the snapshot synthesized to
77,134 logic cells and 12,533 flops, and the bench passed its twelve runs on
the changed RTL (the gated netlist was not simulated). At 40 slots with clock
gates it gave 86,243 logic cells, under the size check's 96,000.

Clock gates inferred by synthesis need their test enable tied to ``scan_en``
after synthesis, they raise the number of clock tree branches to 400 to 670,
and the transmit output registers must stay ungated to keep each port on one
leaf. None of these changes has been made yet; they are the next step on area.
