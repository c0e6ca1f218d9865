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

The database checks of the CI step (``flow/scripts/checks.tcl``) were seen to fail in the same way, each on a copy of the global placement or of the functional constraints.

.. list-table::
   :header-rows: 1

   * - Fault planted
     - Result
   * - A port pattern that matches nothing (``pri_spare*``) in the constraints
     - ``get_ports pri_spare* matches nothing``, exit 1
   * - The maximum output delay of the scan outputs left out
     - ``There are 4 unconstrained endpoints``, exit 1
   * - Macro g_store[1].g_bank[1] moved onto its neighbours, off the site grid
     - off the site grid, overlaps with three macros, and check_placement failing, exit 1
   * - The VDD pin of one cell disconnected
     - ``has no supply net``, and check_power_grid failing on VDD and VSS, exit 1
