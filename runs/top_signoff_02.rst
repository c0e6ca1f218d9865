Second and third sign-off of the top
====================================

Both levels were rebuilt from a clean build folder on the RTL of commit b3a0705, with the flow as it stood at commit 30fb71d (``make handoff-slice``, ``make route-top``, ``make signoff-slice``, ``make signoff-top``, twelve threads). The slice came out as in slice_route_02 and passed its whole sign-off again. The top (run top_route_03) routed with no router violations and 84 tracks of global overflow after repair. Its sign-off (top_signoff_02) ran in 16 minutes and ended SIGNOFF FAIL with 27 checks passed::

   FAIL  ir           0 of 2 items passed, 336 s
           fail drop/VDD: 6.2779 % (at most 2.25), 43.9 mV at u_slice0 (55.324, 295.632)
           fail drop/VSS: 4.2937 % (at most 2.25), 30.1 mV at u_slice2 (184.032, 299.472)
   FAIL  drc          3 of 4 items passed, 857 s
           fail rule/M4.W.3: 9002 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   ERROR record       0 of 1 items passed, 0 s
   figures: ... power_mw=264.91 setup_slack_ns=0.047577 hold_slack_ns=0.004403 ...

Flat timing of this assembly (``make flat-timing``) failed hold at the fast corner by 3.7 ps on one decoder input::

   Startpoint: dec_app_data[58] (input port clocked by clk)
   Endpoint: u_spine.g_app_entry[0].entry_data[58]$_DFF_P_
                         -3.7   slack (VIOLATED)

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - ir
     - The drop analysis places a hardened block's current at the middle of each of its supply pin shapes. Each slice's 92 mA per rail therefore entered its ten M6 straps at the slice's centre line, 4.9 and 5.9 um from the nearest VDD crossings of the top's M7 straps, and about 35 mV of the 44 mV fell along those pieces of 0.288 um strap. The slice's real load is spread along its straps and reaches them through its own grid, which the slice's own analysis covers.
     - The slice abstract writes each M6 supply strap as pieces that meet halfway between the top's M7 straps of its net, so that each piece has its crossing near its middle. The slice's own analysis is fed at the same crossings, whose places the slice's Makefile now holds and from which ``make power-sources-slice`` writes the slice's table. The earlier table assumed a strap pattern that the top no longer has.
   * - drc
     - Every marker lies on the M4 pad of a via under the slice's supply straps where they land on an SRAM's M4 supply pin. The SRAM has no layout, and the check draws a black box's LEF pins only at the level that places it, so inside the slice's GDS the pads stand alone at the top. A run with the SRAM's LEF named in the top's configuration gave the same 9,002 markers.
     - None in the layout. Listed in signoff/pending as a limit of the check, with the slice's own drc, which draws the pins and passes, as the stand-in.
   * - flat hold
     - The top's own view counts its port budgets from the mean clock arrival of its own registers, flat timing from that of both levels. The lower slices' registers arrive 19 ps before the top's at the fast corner and pull the flat reference earlier, which the 10 ps of hold margin in the top's repair did not cover.
     - The top's hold repair keeps 20 ps in hand.
   * - record
     - runs/signoff.csv has no rows for rrc_top.
     - The final run writes them (``--record``).

The slice was rebuilt at the same time with the one budget that flat timing moved (cmb\_ outputs held 20 ps, see 'Slice port budgets'), as slice_route_03. Its sign-off (slice_signoff_03) passed every check, with setup +31.1 ps, hold +10.4 ps and a drop of 0.552% on VDD and 0.516% on VSS at the crossings.

Third run
---------

The top rebuilt on that slice (run top_route_04) took 2,035 hold buffers after the tree and 220 at global route, left 64 tracks of overflow after repair, and routed with no violations. Its sign-off (top_signoff_03) passed 28 checks and failed drc and record only::

   PASS  slack        36 of 36 items passed, 70 s
   PASS  ir           2 of 2 items passed, 384 s
   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 8742 of 'M4 vertical width may not be an even integer multiple of its minimum width'
   figures: ... cell_area_um2=4385.5 power_mw=265 setup_slack_ns=0.023083 hold_slack_ns=0.010987 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_02
     - top_signoff_03
     - Limit
   * - Setup slack, worst of modes and corners (ps)
     - +47.6
     - +23.1
     - 0
   * - Hold slack (ps)
     - +4.4
     - +11.0
     - 0
   * - Static drop VDD, VSS (%)
     - 6.28, 4.29
     - 0.75, 1.27
     - 2.25
   * - Power (mW)
     - 264.9
     - 265.0
     -
   * - M4.W.3 markers (sampled windows)
     - 9,002
     - 8,742
     - none
   * - Flat hold at FF (ps)
     - -3.7
     - +6.9
     - 0
   * - Cell area without fill (um2)
     - 4,415
     - 4,386
     -

The setup slack fell by 24 ps with the larger hold margin and stays positive in every mode and corner. The worst drop now lies among the top's own cells: clock buffers in the spine at mid-height on VDD, and the clock trunk's buffer in the east channel between the slices on VSS.

Recorded run
------------

With the drc row in signoff/pending, the same layouts were signed off once more with ``--record``, which writes the figures of both levels to runs/signoff.csv: the slice as slice_signoff_04 (SIGNOFF PASS) and the top as top_signoff_04, with the same figures as top_signoff_03::

   FAIL  drc          3 of 4 items passed
           fail rule/M4.W.3: 8742 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Once the slice's checks ran all eleven testbench runs (see the record of the short core resets), both levels were signed off and recorded again on the same layouts, as slice_signoff_05 (SIGNOFF PASS) and top_signoff_05 (SIGNOFF OPEN, drc alone), with the same figures.

From a clean checkout
---------------------

``make signoff THREADS=12`` on a fresh clone with an empty build folder rebuilt both levels to GDS, ran the sign-off command on each and then the own checks, in 17.6 minutes. Both final DEFs were byte for byte those of slice_route_03 and top_route_04. The slice passed (SIGNOFF PASS), the top ended SIGNOFF OPEN with drc its only open check, and flat timing, the clock report, the scan shifts, the reset runs and the floorplan check all passed (run make_signoff_01).

Not checked
-----------

drc ran on 192 of the die's 960 windows. The drop analysis does not judge current density. The slice's real current distribution along its straps was not modelled at the top, only its own run's power cut into equal parts at the crossings.
