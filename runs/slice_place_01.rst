First placement of the slice
============================

The netlist of slice_synth_01 (RTL 0002ed9) was taken through floorplan, scan swap, a first global placement, scan stitching, timing-driven global placement with repair, detailed placement and a setup repair (``make place-slice``, four threads, about 40 s from the netlist). Timing is read at the slow corner on placement parasitics with ideal clocks, the functional constraints (scan_en held at 0), the 5% derates, 10% on the macros and 27 ps of setup uncertainty.

Floorplan as built
------------------

The twelve macros stand upright and mirrored (MY) in three columns at x = 0.864, 22.464 and 44.064 um, one column per bank counted from the west edge, with a pin channel of 4.88 um east of each. The rows from the south hold slot 0, slot 1, slot 2 and the extrinsic store, at y = 2.16, 45.36, 88.56 and 131.76 um. The three stored reads feed the combine path, the critical one, whose ``cmb_`` and ``app_`` pins lie on the lower half of the spine-facing edge, so they take the lower rows; the extrinsic store is read for priors, whose pins lie at the top of the edge, and takes the top row. Rows keep 0.5 um from the macro sides and 0.54 um from their ends, and every one of the 1,920 row pieces holds a tap.

All 314 signal pins lie on M4 on the east edge: ``cmb_``, ``app_``, ``seq_`` and ``cnt_`` in the lower half, ``wgt_`` just below the middle, clk at the middle (87.47 um), rst_n, scan_en and the eight scan pins just above it, then ``cap_`` and ``pri_`` to the north. The supply pins are the M6 straps.

The grid has M1 and M2 rails, M5 straps at 5.4 um, placed so that a VDD and VSS pair runs in every pin channel, M5 straps over each macro on its M4 supply pins, and horizontal M6 straps. The M6 pattern repeats every 17.28 um (270 M6 tracks, 64 rows, ten periods over the core): the first 5.76 um (90 tracks, one third) of each period carries an M6 routing blockage and no strap and is left to the top's crossing routes, and a VDD and a VSS strap (0.288 um) sit at one and two thirds of the remaining 11.52 um. The straps run the full width, and mirroring keeps their heights, so the top's M7 straps land on every M6 pin of their net at any x and in all four placements. 17.28 um is a multiple of both the M6 pitch and the row height, so a copy placed on a row- and track-aligned height keeps its pins on the top's M6 tracks.

Scan
----

All 1,750 flops were swapped to SDFHx1 after the floorplan and stitched after the first global placement into four chains of 437, 438, 437 and 438 flops, cut in bands from south to north and each ordered by a nearest-neighbour walk from its scan_in pin. Every SDFH flop has only QN, so each flop inverts the shifted bit: a chain of n flops inverts n times. The flow writes the chains, their order and their inversion counts to ``build/rrc_slice/scan_chains.json`` for the shift simulation. scan_en reaches the 1,765 scan enables through an input buffer and a tree of repair buffers with at most 51 loads a net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells (no taps)
     - Cell area (um2)
   * - Global placement (CI)
     - +18.7
     - 0
     - 0
     - 8,419
     - 1,295
   * - Detailed placement and repair
     - +19.3
     - 0
     - 0
     - 8,437
     - 1,295

The final overflow of global placement was 0.099, and detailed placement found 54.2% of the core in use (macros, cells and taps). Repair after placement also added 14 hold buffers at macro enables and a scan input; hold is otherwise left to the clock tree step.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival (ps)
     - Slack (ps)
     - Cause
   * - u_lane_array.read_word[72]
     - u_lane_array.g_lane[2].u_lane.product[1][10]
     - 801.9
     - +19.3
     - weighted read (E1 to E2): a digit select with a fan-out of 14, then a ripple of five full-adder cells in the 9-bit add
   * - u_lane_array.g_lane[6].u_lane.product[2][1]
     - u_lane_array.g_lane[6].u_lane.combined[0]
     - 788.2
     - +32.4
     - three-input sum, rounding and saturation (E2 to E3)
   * - g_store[3].g_bank[2].u_sram.u_macro
     - u_capture.prior_word[59]
     - 
     - +426.0
     - the worst path out of a macro
   * - u_bank_control.macro_ce[9]
     - g_store[3].g_bank[0].u_sram.u_macro
     - 
     - +470.7
     - the worst path into a macro

The twenty worst endpoints are all product and combined registers of the lanes. The flow's own repair, which times scan_en as a free input with the functional budget, found its worst paths at the scan enables (-16.3 ps before repair, met after it); those paths exist only in shift mode, at 10 ns.

Changes on the way
------------------

Two faults of the flow were found on earlier runs, the first on the RTL of fba46f5 and the second on a trial netlist of the floorplan scripts, and mended before this run.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - Platform dont_use cells given to the floorplan and post-placement repair steps, which do not set them
     - 2,851 ``xp`` cells and SDFHx4 in the placed netlist, WNS +32.8 ps
     - none, WNS +36.8 ps
   * - Macro grid halo made one row smaller than the row halo
     - 9 rails beside macro ends without a via to the straps (PDN-0257)
     - every rail joined, check_power_grid clean on VDD and VSS

CI step
-------

``make ci-slice`` runs synthesis, the flow to global placement, the database checks in both modes, the floorplan check, the equivalence check of the placed netlist against the RTL and the early sign-off. From an empty build folder it took 1 min 26 s at four threads: synthesis 7 s, the flow 25 s, the database checks 4 s, the floorplan check under 1 s, equivalence 5 s (EQUIVALENT, twelve macros compared at their pins, scan_en held at 0) and the early sign-off 45 s, which fails until the configuration has port budgets (slice_early_01).

Not checked here: routing, the clock tree, hold at the fast corner with a built tree, and IR drop.
