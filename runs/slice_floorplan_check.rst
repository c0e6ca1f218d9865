Floorplan check on a faulty placement
=====================================

``scripts/check_floorplan.py`` holds the placed slice and the flow's settings to the floorplan and scan targets: starting utilization of 52% within 2 points, the aspect, the macro count, columns, rows, orientation and pin channels, the keep-outs around the macros and a tap in every row, the pin sides and the clock at the middle of the edge, supply pins on M6, signal routing on M2 to M6 with a third of the M6 tracks blocked for the top, and four chains of equal length that hold every scan flop once, with each link followed through repair buffers.

On the global placement of slice_place_01 all 51 checks pass. To see it fail, the same DEF was copied with one macro turned back from FN (MY) to N, so that its pins face the outer edge::

    - g_store\[1\].g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 44064 45360 ) N ;

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Global placement as built
     - 0 checks failed, exit 0
   * - Macro g_store[1].g_bank[2] at N
     - ``FAIL g_store[1].g_bank[2].u_sram.u_macro N FIXED``, 1 check failed, exit 1

A trial netlist much smaller than the slice also failed the utilization check (41.1% against 52%), as it should. Other faults, such as a pin moved off the east edge or a broken chain link, were not planted.
