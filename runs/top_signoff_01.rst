Sign-off of the routed top
==========================

The first whole sign-off ran on top_route_02, the top routed around the slice's hand-off (``make signoff-top``, four cores, 78 minutes, most of it in drc). It ended SIGNOFF FAIL with 24 checks passed::

   FAIL  structure    5 of 6 items passed, 43 s
           fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], ...
   ERROR power        0 of 1 items passed, 1382 s
           error run: macro.report: build/signoff/rrc_slice is empty or is not a file
   ERROR ir           0 of 1 items passed, 1382 s
   FAIL  drc          3 of 4 items passed, 4656 s
           fail rule/M4.W.3: 9145 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           at (39.64, 28.13) in rrc_top, (38.15, 28.13) in rrc_top, (37.84, 28.13) in rrc_top and 9142 more; stock blocks have none
   ERROR levels       0 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rrc_top (not signed off): 24 passed; failed: structure, power, ir, drc, levels, record

Slack, clocks, electrical, sdc, constrained, exceptions, equivalence, rtl, gate simulation, bench, coverage, mutants, placement, grid, routing and lvs passed. The worst slacks were +28.8 ps setup and +9.0 ps hold over both modes and corners.

Causes and what followed
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - structure
     - The register file reads neither address bits 1 and 0 nor the write strobes, and no register is wider than 14 bits, as the interface specification states.
     - The 26 inputs are listed under [[allow]] with that reason.
   * - power, ir, levels
     - The slice's own sign-off was run again while this one ran, and emptied its report folder. The configuration also named the folder, where the file is wanted.
     - The configuration names the slice's report.json. Run again with ``--only levels,power,ir``: power and levels pass (264.95 mW, each slice at its own run's 64.71 mW).
   * - ir
     - 7.44% on VDD and 7.04% on VSS against the top's 2.25%, at the slices. The check puts each slice's power on one node of each of its M6 supply straps, at the middle of the slice, and the nearest M7 VDD strap crosses 4.9 and 5.9 um away. Those 5 um of a 0.288 um strap carry about 9 mA and take some 33 mV of the 52 mV. The top's own cells see at most 1.7%.
     - M8 at half the pitch of M9: 6.28% and 4.29%. M7 straps twice as wide as well: 5.59% and 3.16%, but global routing then overflowed on 288 gcell edges against 50. The denser M8 is kept, and the rest stays open.
   * - drc
     - Every marker of M4.W.3 lies on the M4 pad (0.312 x 0.096 um) of a VIA45_1_5_58_58 under the slices' supply straps, where they meet the SRAMs' M4 supply pins. The SRAMs have no layout, and at the top level, inside the slice's GDS, the check does not draw their LEF pins, so the pads stand alone. The slice's own run draws the pins and finds no such marker.
     - None in the layout. Listed as open, with the slice's own drc as the stand-in.
   * - record
     - runs/signoff.csv had no row for rrc_top.
     - The final run writes it (``--record``).

Not checked
-----------

drc ran on 192 of the die's 960 windows. The decoupling of the supply and the current density were not judged.
