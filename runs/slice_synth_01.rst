First synthesis of the slice
============================

The slice RTL of commit 0002ed9 was synthesized at the slow corner (SS, 0.63 V, 100 C, RVT cells and the macro's typical view) against the functional constraints at 889 ps, with scan_en free, registers kept one for one in their RTL polarity and the units kept apart so that every cell carries its unit's path (``make synth-slice``, four threads, 7 s). No flop has a scan twin yet. Areas are taken from the cell outlines in the LEF.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - rrc_slice, own (input registers, reset)
     - 352
     - 161
     - 56.0
   * - u_bank_control
     - 201
     - 54
     - 27.3
   * - u_capture
     - 365
     - 153
     - 65.5
   * - u_disagreement
     - 432
     - 90
     - 57.1
   * - u_lane_array, own (bank select, weight triples, beats, delays, 15 clock gates)
     - 1,922
     - 817
     - 320.1
   * - u_lane_array, twelve u_lane
     - 4,303
     - 468
     - 559.5
   * - Standard cells of the slice
     - 7,575
     - 1,743
     - 1,085.5
   * - Macros (fakeram_256x64)
     - 12
     -
     - 8,426.9

The level holds 7,587 instances. The synthesis tool's own count is 7,594 cells and 1,750 registers, and its layout estimate puts the latest path (u_disagreement total to cnt_count) 28 ps past the clock, which placement did not confirm (slice_place_01). The plan's estimate of about 24,000 cells and 3,400 um2 a slice is three times what the RTL needs.

Outline
-------

The outline is sized from this netlist at 52% starting utilization, counted as standard cells plus macros over the core.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells and macros
     - 1,085.5 + 8,426.9 = 9,512.4 um2
   * - Core at 52%
     - 18,293 um2
   * - Core height
     - 172.8 um (640 rows)
   * - Core width
     - 105.408 um (122 steps of 0.864 um)
   * - Core area and utilization
     - 18,214.5 um2, 52.2%
   * - Die
     - 107.136 x 174.96 um
   * - Aspect
     - 1.64 tall to 1 wide

The height is set by the macro stack. Four macros of 42 um stand on a 2.16 um step, the least common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so that every macro pin lies on an M4 track; at a row pitch of 43.2 um the stack runs from 2.16 to 173.76 um. At the plan's cell area (3,400 um2) an aspect of 1.6 gives the planned 119 x 190 um. The smaller netlist shrinks the width, and the aspect rises from 1.6 to 1.64 because the stack cannot be shorter. The width is a multiple of 0.864 um, which holds whole sites (0.054 um) and an even number of M5 pitches (0.048 um), so that a mirrored copy keeps its columns on the same tracks. The core margin is 0.864 um in x and 1.08 um in y.
