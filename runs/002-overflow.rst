002: global placement to 5% overflow
====================================

Run 001 left 164 cell centres on the SRAMs or in their pin channels, most of
them exit switch cells pulled towards the bank read registers, and 57 of them
could not be legalized. Global placement stops at 10% overflow by default, and
cells may still overlap the fixed macros then. This run repeated synthesis,
floorplan and global placement of the same RTL snapshot with
``GLOBAL_PLACEMENT_ARGS = -overflow 0.05``, which the flow now uses.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Iterations
     - Cells on SRAMs or in channels
     - WNS (ns)
     - TNS (ns)
   * - 001
     - 0.099
     - 545
     - 164
     - -10.787
     - -18,817
   * - 002
     - 0.049
     - 587
     - 46
     - -10.054
     - -18,110

From ``check_floorplan``::

    FAIL keepout: 46 cells where only bank registers and ties may stand: u_buffer/exit_switch/place59877 on a macro, ...

The placement check passed in both modes. The keep-out check still fails, so
the cause is only reduced: the channel fences admit bank cells alone, and the
switch cells that feed them have nowhere to go at the channel mouths. Widening
the fences west of the column, or giving the mouths a guide region for the
entry and exit switches, is the next step. Detailed placement was not tried on
this database.

The synthesis of this run read the SDC before the interrupt bound and the shift
port bounds were added; the placement check read the current files.
