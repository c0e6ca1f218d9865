Release 1.4
===========

Release 1.4 takes the top's hold cells and setup margin to their cause and orders its scan chains along the clock tree. The RTL is that of release 1.3 (3051fcd), and the slice, its port budget set and both outlines are unchanged. Its changes from release 1.3:

- The top's trial routes are estimated with layer values fitted to sign-off's extraction, and the balance's leads were measured again on them (section 'Trial routes against the extraction').
- The hold margin fell from 14 to 10 ps, setup is repaired with a margin of 20 ps, and the second hold repair allows 12 ps, up from 5, for what the slice outputs' allowance loses before flat timing (section 'Repair margins').
- The top's scan chains are ordered again once the clock tree is built, and the shift paths' hold cells fell from 533 to 16 (section 'Scan order').
- The scan_in port cells stand at their pins, make handoff carries the TT flat timing reports, and the build stamps hash content with paths relative to the checkout (section 'Smaller items').
- A stage after detailed routing reads the slice copies' output budgets in flat timing on the routed top's extraction and pads the paths still short of the budget record's rule, so that every group and copy is covered by 10 ps or more (section 'Budget coverage'). In the release it added 16 hold cells. make signoff checks that coverage (make budget-coverage).

Steps
-----

Release 1.4 was built from a clean clone of commit 933ecaf, in a folder beside the project's own so that the lock check could reach the locked files, with an empty build folder and 8 threads:

.. code-block:: text

   make signoff THREADS=8                                                           about 72 min
   make handoff THREADS=8 HANDOFF_RUN=release_1_4                                    0.4 min
   signoff run signoff/rrc_slice.toml --release -j 4 --out build/release/rrc_slice  24.8 min
   signoff run signoff/rrc_top.toml --release -j 8 --out build/release/rrc_top      51.4 min
   signoff run signoff/rrc_slice.toml --record -j 4 --out build/record/rrc_slice    21.9 min
   signoff run signoff/rrc_top.toml --record -j 8 --out build/record/rrc_top        45.2 min

make signoff was stopped by mistake five minutes in, during the slice's sign-off, and started again in the same folder, where it kept the slice's stages and ran its sign-off again from the start; the second call took 66.5 minutes. It shared the machine with two drc draws of the block and make hold-classes, and the release and record runs with two drc draws each, so their times say little about the runs alone. The runs of this record are named make_signoff_25, slice_signoff_19, top_signoff_19 and own_checks_19 (make signoff), slice_release_16 and top_release_16 (the release runs), and slice_record_18 and top_record_18 (the record runs). The record check of top_signoff_19 compared its figures with those of make_signoff_21's build (runs/signoff.csv of b48e485) and passed. The record runs wrote runs/signoff.csv again: the slice's figures are those that it held, and the top's are now those of the release: cell area 4,409.55 um2 against make_signoff_21's 4,401.35, setup slack +59.6 ps against +54.4, hold slack +8.9 ps against +10.7, wire length 356,074 um against 356,220 and power 264.981 mW against 264.986.

Four other clean builds were made and not released. A build of f882b74 stopped in the scan order (section 'Scan order'). make_signoff_21 built commit 2ff09b4: its top failed only the record check, since its setup slack of +54.4 ps lay 34.7 ps from release 1.3's recorded +19.7 ps. The record runs slice_record_17 and top_record_17 on it renewed runs/signoff.csv, which is the only change of b48e485 beside SLICE_BUDGET_LOSS (1c03325), raised from 5 to 12 ps because that build's own checks (own_checks_17, run by hand after the failed sign-off) held the ``cnt_`` outputs of u_slice1 with 3.9 ps of the budget record's 10. make_signoff_22 built b48e485, both levels passed sign-off and their release runs (slice_signoff_18, top_signoff_18, slice_release_15, top_release_15), and it was first recorded as release 1.4, but it held the ``cmb_`` outputs of u_slice3 with 5.3 ps and the ``cnt_`` outputs of u_slice1 with 8.7 ps (section 'Budget coverage'). make_signoff_23 built e9cfe2b, which raised the loss to 17 ps: it failed the clock tree check with u_slice1's registers 10.2 ps early at FF, and flat hold at FF fell to +0.8 ps, so b0c1b15 took the loss back to 12 ps. make_signoff_24 built b48e485 again in this session, for the drc draws and as the base of the budget stage's trial (budget_eco_01); its slice passed sign-off with the figures of runs/signoff.csv, and it was stopped during its top's sign-off once the release build was under way. Release 1.4 is the build of 933ecaf, which adds the budget stage after detailed routing (46f99af and 933ecaf) and the budget coverage check (d7a50e6) to the flow of b48e485. Its layout before the stage is byte for byte that of make_signoff_24, which holds the same cells as make_signoff_22 (section 'Budget coverage'), so the sections of this record that read make_signoff_22's build ('Trial routes against the extraction', 'Endpoints', 'Leads', 'Decoder inputs', 'Scan order') hold for the release's placement, tree and routes.

Verdicts
--------

.. code-block:: text

   slice_signoff_19   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_signoff_19     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_release_16   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_release_16     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_record_18    SIGNOFF PASS rrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top_record_18      SIGNOFF PASS rrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are released and signed off, since both release runs passed. The lock check passed at both levels, so signoff/ and the locked testbench hold the locked files unchanged, and both die-area goals passed (18,744.5 of 18,850 um2 and 93,567.7 of 94,000 um2). signoff/pending does not exist, so nothing was open, and no row starts with 'tool:'. Every floor of the table in section 'Other checks' is met, the budget record's rule among them, which the sign-off command does not judge and make budget-coverage checks. The drc draws have not reached every window of either die (section 'drc draws').

Release 1.3 against 1.4
-----------------------

Every figure of release 1.3 comes from its release runs (make_signoff_20, slice_signoff_16, top_signoff_16, own_checks_16, run record release_1_3) unless the table names another run, and every figure of release 1.4 from make_signoff_25 (slice_signoff_19, top_signoff_19, own_checks_19). Of the top's figures, the budget stage moved only the cell counts, the area, the wire length and the vias against the first build (make_signoff_22); its slacks, drop, power and the seed 1 drc figures are the same. The slice was built again, and its DEF is byte for byte that of release 1.3, so its figures are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - rrc_slice 1.3
     - rrc_slice 1.4
     - rrc_top 1.3
     - rrc_top 1.4
   * - Function cells, routed
     - 9,010
     - 9,010
     - 22,138
     - 21,673
   * - Spare cells (clusters)
     - 192 (12)
     - 192 (12)
     - 448 (28)
     - 448 (28)
   * - HB cells outside the spare clusters
     -
     -
     - 2,784
     - 2,164
   * - Standard-cell area, function and spare (um2)
     - 1,368.0 and 23.3
     - 1,368.0 and 23.3
     - 4,377.5 and 54.3
     - 4,355.2 and 54.3
   * - Setup slack, func at SS, TT, FF (ps)
     - +34.1, +139.7, +182.4
     - +34.1, +139.7, +182.4
     - +19.7, +117.6, +166.4
     - +59.6, +152.5, +201.9
   * - Hold slack, func at SS, TT, FF (ps)
     - +31.9, +17.6, +7.9
     - +31.9, +17.6, +7.9
     - +24.0, +21.2, +11.7
     - +38.3, +21.9, +8.9
   * - Setup slack, shift at SS, TT, FF (ps)
     - +3,718.8, +3,813.3, +3,857.5
     - +3,718.8, +3,813.3, +3,857.5
     - +224.9, +243.1, +254.2
     - +220.5, +239.4, +251.0
   * - Hold slack, shift at SS, TT, FF (ps)
     - +31.9, +17.6, +7.9
     - +31.9, +17.6, +7.9
     - +24.0, +21.2, +11.7
     - +38.3, +21.9, +8.9
   * - Static drop, VDD and VSS (%)
     - 0.55, 0.52
     - 0.55, 0.52
     - 1.17, 1.40
     - 1.22, 1.39
   * - Leakage at TT (mW, macros included)
     - 1.548
     - 1.548
     - 0.0110
     - 0.0110
   * - Power on test=workload, TT (mW)
     - 64.73
     - 64.73
     - 265.04
     - 264.98
   * - Clock network power, TT (mW)
     - 0.887
     - 0.887
     - 1.845
     - 1.874
   * - Global route: usage, gcell edges over the adjusted capacity
     - 11.89%, 0
     - 11.89%, 0
     - 13.86%, 71
     - 13.67%, 34
   * - Wire length (um)
     - 94,030
     - 94,030
     - 361,814
     - 356,074
   * - Vias
     - 87,280
     - 87,280
     - 280,634
     - 268,088
   * - drc (seed 1): judged markers, stock markers in rules
     - 0, 22,297 in 11
     - 0, 22,297 in 11
     - 0, 188,458 in 15
     - 0, 185,649 in 15

Function cells are counted by the spare check (logic cells within its reach and in its keep-out) and the area by sign-off, less the spare clusters' 54.3 um2. The top's leakage counts its own cells only. The drc figures are those of seed 1 (192 of the block's 960 windows, 40 of the slice's 198).

Across both levels, from make signoff's own checks:

.. list-table::
   :header-rows: 1

   * - Flat timing and clock (own_checks_16, own_checks_19)
     - 1.3
     - 1.4
   * - Setup, func at SS (ps)
     - +16.9
     - +32.8
   * - Hold, func and shift at FF (ps)
     - +11.3
     - +5.3
   * - Setup and hold, func at TT (ps)
     - +117.9, +18.0 (flat_tt_01)
     - +156.7, +18.7
   * - Skew of the 15,038 registers at SS and FF (ps)
     - 31.8, 28.2
     - 27.0, 27.0
   * - Insertion from the block pin at SS and FF (ps)
     - 386.9, 247.7
     - 376.2, 240.6
   * - Mean arrival of u_slice0 to u_slice3 less the top's own, SS (ps)
     - +6.4, +2.8, +5.9, +2.6
     - -2.8, -4.1, -3.5, -3.8
   * - The same at FF (ps)
     - -3.5, -5.8, -4.0, -6.1
     - -7.1, -8.3, -7.8, -8.0
   * - cfg_clk mean less the clk registers' mean, SS and FF (ps)
     - +16.9, -16.7
     - +22.8, -12.3
   * - Largest optimism of the slice's views, any group (ps)
     - 2.0 (``scan_`` outputs of u_slice3, hold at SS)
     - 2.4 (``scan_`` outputs of u_slice2, setup at FF)
   * - Largest optimism of the block's views, any judged group (ps)
     - 0.8 (``scan_`` outputs, hold at TT)
     - 1.4 (``scan_`` outputs, setup at FF)
   * - Largest optimism of the block's views on a single pin (ps)
     - 9.1 (hold of scan_in[14] at SS)
     - 2.2 (setup of scan_out[10] at FF)

The cfg_clk figures are the means of its 122 registers against the clk registers' (386.5 against 363.7 ps at SS, 213.2 against 225.5 ps at FF). Flat hold at FF fell from +11.3 to +5.3 ps with the hold margin, which was set for that floor of 5 ps. The slice copies now lie on the early side at both corners, within 8.3 ps.

Hold cells by class
-------------------

HB cells outside the spare clusters, by the class of path that each serves, at FF on the trial routes of the repair (make hold-classes: hold_classes_r13 on release 1.3, hold_classes_r14b on the release build). "Before" is the worst hold slack of the class with its hold cells taken out again. The copies of a slice group are summed.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.3 cells
     - 1.4 cells
     - 1.3 before (ps)
     - 1.4 before (ps)
     - Reason for the cells that stay
   * - clk inputs, decoder
     - 959
     - 816
     - -43.2
     - -26.1
     - real: the input budget's -min of 0 from the register nearest the mean at its early arrival, the capturing register at its late one, no common path credit (section 'Decoder inputs')
   * - clk inputs, detector
     - 116
     - 134
     - -1.0
     - -14.4
     - margin, over the same reference
   * - clk inputs, scan_in 0 to 19, scan_en
     - 25
     - 58
     - +7.3
     - +15.5
     - margin; scan_en is timed by the flow alone, constant at sign-off
   * - clk outputs
     - 152
     - 153
     - +29.6
     - +29.1
     - port buffers placed as HB1xp67 before the tree
   * - slice outputs, ``pri_``
     - 244
     - 176
     - -15.5
     - -16.2
     - real on the views' routes, and the trial routes' skew between the slice branch and the register tree
   * - slice outputs, ``cnt_``
     - 222
     - 244
     - +38.3
     - -3.5
     - the budget: the second repair, for u_slice1 and u_slice3, with the 12 ps loss, and 10 cells of the routed top's budget stage on u_slice1
   * - slice outputs, ``cmb_``
     - 176
     - 136
     - +21.0
     - +23.6
     - the budget (-35 ps) and the 12 ps loss, lower copies, and 6 cells of the budget stage
   * - slice outputs, ``scan_``, slice inputs
     - 9
     - 65
     - +88.6
     - +68.2
     - port buffers before the tree
   * - scan shift, clk and cfg_clk chains
     - 533
     - 16
     - -14.2
     - +3.9
     - real: steps between sibling gated subtrees that the order can't avoid
   * - the top's register paths
     - 125
     - 173
     - +10.5
     - -0.4
     - margin
   * - cfg_clk to clk
     - 96
     - 64
     - -24.7
     - -34.4
     - real: 38 ps of hold uncertainty on the crossing
   * - clk to cfg_clk, AXI4-Lite ports, cfg_clk registers
     - 121
     - 125
     - -17.0
     - -23.9
     - AXI4-Lite inputs real, outputs port buffers before the tree
   * - no hold check
     - 6
     - 4
     - 
     - 
     - the rst_n port buffers and the HB cells of the clock balance chains, which are no hold cells
   * - total
     - 2,784
     - 2,164
     -
     -
     -

The scan shift class fell from 533 cells to 16 with the scan order, and the decoder inputs from 959 to 816 with the correlated estimate and the 10 ps margin. The three slice output classes fell from 642 cells to 556 (``pri_`` 244 to 176, ``cnt_`` 222 to 244, ``cmb_`` 176 to 136), although the second repair's loss rose from 5 to 12 ps and the budget stage after routing added 16 HB1xp67 cells (section 'Budget coverage'). The "before" figures are read against the constraints as written, on the trial routes of the release build. The cell count moves from one placement to the next (run record view_timing_02), and release 1.4 has a placement of its own, so the difference is a reading of one build each. On the release 1.3 placement the same flow gave 2,674 HB cells (correlation_04).

Trial routes against the extraction
-----------------------------------

The repairs after the clock tree and after global routing time the top on parasitics estimated from the global routes. make route-correlation routes the last repair's database again, writes the estimate, and compares each net's length by layer and its capacitance and resistance with the detailed routes and sign-off's extraction of the same build, for clock and signal nets apart. It ran on release 1.3 with the platform's layer values (route_correlation_01), on the release 1.3 placement with the fitted ones (correlation_02 to correlation_04), and on the release build (correlation_05).

The trial routes are not longer than the detailed routes. From gcell centre to gcell centre they hold 361,522 um against 362,161 um routed in release 1.3 (0.998), and 355,422 against 356,388 um (0.997) in release 1.4. The router's own report, and its total of 416,917 um that the record of release 1.3 compared, count one gcell (0.57 um) more on each of some 114,000 wires, which is the whole 15%. By layer the routes put about 12% more on M3 and 12% less on M5 than the detailed router does, and the clock nets' M6 and M7 wire is less than half of what the detailed router lays there. With every layer adjustment of flow/rrc_top/route_layers.tcl set to zero, the length and the estimate did not change and the overflow fell from 90 gcell edges to 1, all in the south strip, so the adjustments cause the overflow but not the error.

The error was in the layer values. With the platform's values the estimate gave signal nets 10% more capacitance and 7% more resistance than the extraction, and clock nets 31% more capacitance, because the estimate prices a crowded wire higher than the extraction does (1.12 times length by layer value, against 1.02 to 1.09 in the extraction). Layer values were fitted net by net to the extraction (least squares over 23,314 nets, fitted twice) and are set in flow/rrc_top/wire_rc.tcl after the wire values of placement. Estimate over extraction, sums over the nets:

.. list-table::
   :header-rows: 1

   * - Nets and part
     - 1.3, platform values (route_correlation_01)
     - 1.4, fitted values (correlation_05)
   * - signal capacitance
     - 1.102
     - 1.011
   * - signal resistance
     - 1.073
     - 1.005
   * - clock capacitance
     - 1.309
     - 1.188
   * - clock resistance
     - 1.115
     - 1.012

The fitted resistances of M4 to M7 lie 10 to 34% above the platform's, because the estimate draws far fewer vias than the detailed routes and the fit puts their resistance on the upper layers. They hold for this design's totals, not as physical values. The clock nets keep some 18% more capacitance, because the extraction sees the wider spacing of their routing rule (a coupled share of 0.32 to 0.41 of their capacitance, against 0.62 on signal nets), which no layer value can tell apart.

Endpoints
~~~~~~~~~

make hold-margin and make setup-margin time every endpoint within 60 ps of the margin at FF (hold) and SS (setup) on the last repair's routes and on sign-off's extraction. The difference, routes less extraction in ps, by class (a negative value means that the routes read pessimistic), on release 1.3 (hold_margin_03 and setup_margin_03, platform values, margin 14 ps) and on the release build (correlation_05, fitted values, margin 10 ps):

.. list-table::
   :header-rows: 1

   * - Class, hold at FF
     - 1.3 endpoints
     - 1.3 mean (std)
     - 1.3 min to max
     - 1.4 endpoints
     - 1.4 mean (std)
     - 1.4 min to max
   * - cfg_clk to clk
     - 36
     - -3.0 (2.5)
     - -7.2 to +3.3
     - 40
     - -5.8 (2.0)
     - -15.1 to -3.0
   * - clk to cfg_clk
     - 26
     - +4.8 (4.8)
     - -4.0 to +12.1
     - 20
     - +2.7 (1.9)
     - -0.8 to +6.2
   * - input ``axi_``
     - 49
     - +4.5 (0.8)
     - +1.6 to +6.4
     - 49
     - -0.8 (1.5)
     - -4.4 to +3.9
   * - input ``dec_app_``
     - 1324
     - +11.2 (2.9)
     - +1.5 to +20.1
     - 1346
     - -4.6 (2.7)
     - -12.5 to +4.2
   * - input ``dec_llr_``
     - 3
     - +12.9 (2.0)
     - +10.9 to +14.9
     - 17
     - -1.2 (2.1)
     - -4.3 to +4.6
   * - input ``det_llr_``
     - 65
     - +7.1 (10.6)
     - -29.1 to +31.4
     - 77
     - -14.7 (9.6)
     - -39.5 to +6.9
   * - output ``axi_``
     - 23
     - -2.2 (0.8)
     - -4.0 to -0.8
     - 24
     - +0.2 (0.5)
     - -0.8 to +1.2
   * - output ``dec_app_``
     - 1
     - -13.5 (0.0)
     - -13.5 to -13.5
     - 1
     - -1.0 (0.0)
     - -1.0 to -1.0
   * - output ``dec_llr_``
     - 287
     - -10.0 (5.7)
     - -25.2 to +23.6
     - 254
     - +1.2 (3.8)
     - -19.4 to +19.1
   * - output ``det_prior_``
     - 68
     - +2.1 (8.2)
     - -24.8 to +33.3
     - 65
     - +17.8 (5.3)
     - +2.4 to +31.8
   * - register to register cfg_clk
     - 43
     - +0.9 (2.0)
     - -2.6 to +7.2
     - 49
     - -0.7 (1.4)
     - -5.8 to +2.1
   * - register to register clk
     - 5336
     - +0.1 (2.7)
     - -21.2 to +18.4
     - 5297
     - -1.1 (3.9)
     - -40.6 to +19.1
   * - register to register, no chain
     - 2
     - +2.7 (4.2)
     - -0.3 to +5.7
     - 2
     - -10.4 (14.5)
     - -20.6 to -0.1
   * - scan shift
     - 8107
     - +0.5 (1.6)
     - -17.5 to +25.5
     - 8142
     - +0.1 (1.0)
     - -10.0 to +13.1
   * - slice input ``app_``
     - 6
     - +16.3 (3.5)
     - +11.8 to +21.6
     - 1
     - +13.4 (0.0)
     - +13.4 to +13.4
   * - slice input ``seq_``
     - 3
     - +30.5 (7.6)
     - +21.8 to +35.7
     -
     -
     -
   * - slice input ``wgt_``
     - 35
     - +28.1 (6.6)
     - +17.8 to +37.7
     - 20
     - +29.0 (1.2)
     - +27.1 to +31.5
   * - slice output ``cmb_``
     - 97
     - -10.4 (4.6)
     - -23.7 to +1.8
     - 101
     - -8.5 (4.2)
     - -19.0 to +4.0
   * - slice output ``cnt_``
     - 17
     - -15.7 (5.6)
     - -27.4 to -7.7
     - 60
     - -28.2 (12.6)
     - -47.1 to -8.0
   * - slice output ``pri_``
     - 82
     - -32.1 (2.9)
     - -39.6 to -24.5
     - 77
     - -35.3 (2.8)
     - -42.0 to -27.3
   * - slice output ``scan_``
     - 5
     - -22.4 (9.9)
     - -33.9 to -10.1
     - 1
     - +0.6 (0.0)
     - +0.6 to +0.6
   * - input ``scan_``
     -
     -
     -
     - 1
     - +23.7 (0.0)
     - +23.7 to +23.7
   * - all
     - 15615
     - +0.9 (5.2)
     - -39.6 to +37.7
     - 15644
     - -1.0 (4.7)
     - -47.1 to +31.8

.. list-table::
   :header-rows: 1

   * - Class, setup at SS
     - 1.3 endpoints
     - 1.3 mean (std)
     - 1.3 min to max
     - 1.4 endpoints
     - 1.4 mean (std)
     - 1.4 min to max
   * - input ``dec_app_``
     - 47
     - -14.8 (5.8)
     - -27.6 to -2.5
     - 13
     - -7.8 (5.2)
     - -16.2 to -1.5
   * - input ``dec_llr_``
     - 82
     - -13.0 (6.9)
     - -24.2 to +8.7
     - 83
     - -11.8 (3.7)
     - -19.1 to -4.3
   * - input ``det_llr_``
     - 1
     - -35.9 (0.0)
     - -35.9 to -35.9
     -
     -
     -
   * - input ``det_prior_``
     - 38
     - -11.5 (4.3)
     - -20.9 to -2.9
     - 28
     - -10.0 (8.4)
     - -26.7 to +8.2
   * - output ``dec_llr_``
     - 2
     - -24.3 (3.2)
     - -26.6 to -22.0
     - 1
     - -5.1 (0.0)
     - -5.1 to -5.1
   * - output ``det_llr_``
     - 1
     - -25.6 (0.0)
     - -25.6 to -25.6
     -
     -
     -
   * - register to register clk
     - 3
     - -41.4 (13.7)
     - -49.8 to -25.6
     -
     -
     -
   * - input ``scan_``
     -
     -
     -
     - 1
     - -19.0 (0.0)
     - -19.0 to -19.0
   * - all
     - 174
     - -14.0 (7.6)
     - -49.8 to +8.7
     - 126
     - -11.0 (5.4)
     - -26.7 to +8.2

With the platform's values the routes read the decoder inputs' hold 11.2 ps better than the extraction on average and up to 20.1 ps, so the repair padded them short and the 14 ps margin carried the difference, and they read setup 14 ps worse. With the fitted values they read hold 4.6 ps and setup 7.8 ps pessimistic on average. The slice outputs still read hold 8.5 to 35.3 ps pessimistic on average by group, because the trial routes put the top's register tree later at FF than the slice branch (leads of 15.6 against 0.5 and 4.3 ps, section 'Leads'), from the clock nets' remaining capacitance, so the repairs pad them for a skew that the routed top does not have. A trial that held the slice clock pins at their arrival moved by that difference during the repairs (lead_latency_01) read the slices' output allowance wrongly and was not kept.

Leads
~~~~~

The balance's leads were measured again with the fitted values on the release 1.3 placement (correlation_02 and correlation_03), and the settings take their mean. They did not fall, because the clock nets' capacitance did not: the register tree's lead stays about 38 ps at SS and 19 ps at FF. On the release build make clock-leads reads (correlation_05):

.. code-block:: text

   tree              corner  trial (lead added back)  extracted  lead used  lead measured
   registers         slow        397.3                  365.4       38.0           31.9
   cfg               slow        388.3                  386.5        6.5            1.8
   u_slice0 u_slice2 slow        369.1                  363.3        5.3            5.8
   u_slice1 u_slice3 slow        371.4                  362.5        5.3            8.9
   registers         fast        244.7                  229.1       19.3           15.6
   cfg               fast        206.3                  213.2       -3.7           -6.9
   u_slice0 u_slice2 fast        223.2                  222.7       -1.1            0.5
   u_slice1 u_slice3 fast        226.2                  221.9       -1.1            4.3

The leads measured on the release 1.3 placement read up to 6 ps from those of the new placement, and that drift went into the second repair's allowance on the slice outputs (section 'Repair margins').

Repair margins
--------------

The hold margin is 5 ps of flat hold at FF plus the most that an endpoint repaired to within 7 ps of the margin lost from the routes to the extraction. With the fitted values that loss was 4.8 and 2.3 ps in correlation_02 and _03, against 8.1 and 6.8 ps with the platform's values in release 1.3, so the margin fell from 14 to 10 ps. On the release build it was 3.5 ps.

Setup is now repaired with a margin of 20 ps after the tree and after global routing. In correlation_02, 661 endpoints lay within 100 ps of failing at SS. The extraction read them 2.3 ps better than the routes on average, with a standard deviation of 9.3 ps, and 21.2 ps worse at most, on a decoder input, apart from two cfg_clk-to-clk paths (33.0 and 32.0 ps worse, at +63.9 and +51.4 ps on the extraction). The margin goes to those two repairs on the make command line, since the floorplan's setup repair reads the same variable and would move the placement. On the release build the worst endpoint read +38.0 ps on the routes and +52.7 ps on the extraction, and the top's setup at sign-off is +59.6 ps against +19.7 ps in release 1.3 and +38.4 ps in release 1.2. Flat setup at SS is +32.8 ps against +16.9 and +26.9 ps.

The second hold repair holds each slice copy's output budget with the budget record's 10 ps plus SLICE_BUDGET_LOSS, on an allowance read at FF on the trial routes and corrected by the leads. That loss was 5 ps. With the new estimate and leads, the build of 2ff09b4 held the ``cnt_`` outputs of u_slice1 with 3.9 ps, and the loss was raised to 12 ps. The first build of b48e485 still held the ``cmb_`` outputs of u_slice3 with 5.3 ps and the ``cnt_`` outputs of u_slice1 with 8.7 ps. There the allowance lost 13.5 ps at FF from the trial routes to flat timing, and the SS allowance, which the repair does not read, was 3.2 ps shorter still. A loss of 17 ps gave a layout whose slice copies came 10.2 ps early at FF and whose flat hold at FF fell to +0.8 ps (make_signoff_23), so the loss stayed at 12 ps, and the budgets are now held once more on the routed top, where neither the trial routes nor the leads enter (section 'Budget coverage').

Decoder inputs
--------------

The record of release 1.3 put the decoder inputs' hold cells on the registers of the APP input entries, which the tree clocked up to 14 ps after the mean arrival that the input budget refers to. Their capture arrivals against the mean of all 8,042 clk registers, in ps, on the repair's trial routes at FF and on sign-off's extraction (release 1.3's build, and make_signoff_21's layout of 1.4, whose placement and tree the release build shares):

.. list-table::
   :header-rows: 1

   * - APP entry registers (1,344)
     - 1.3 mean
     - 1.3 range
     - 1.4 mean
     - 1.4 range
   * - trial routes, FF
     - -4.8
     - -16.7 to +9.3
     - -5.0
     - -14.3 to +0.0
   * - extraction, FF
     - -1.7
     - -10.5 to +8.3
     - +0.2
     - -9.7 to +5.9
   * - extraction, SS
     - -3.2
     - -14.9 to +11.6
     - +1.9
     - -9.5 to +6.7

On average the entries were already clocked no later than the mean, and on the trial routes of release 1.4 none is later. The paths show the cause of the class. An input's hold is checked from the register nearest the mean at its early arrival (derate 0.95) to the capturing register at its late one (1.05), and the two share no clock path credit, because the launch is an input delay. At FF the derates alone part the two by a tenth of the 245 ps insertion, and with 8 ps of uncertainty and the repair's margin the data must take some 45 ps from the pin to the register, where a port buffer and its wire take about 25.

Two trials moved the entries' clock gates off the register tree onto a branch of their own from the die centre, which the balance set ahead of the top's registers (input_branch_01, 20 ps at SS and 25 ps at FF) or at their mean (input_branch_02), on the release 1.3 placement. The decoder class fell from 952 to 893 cells in the first, but the paths from the entries into the ``app_sent`` registers took 668 and 596 hold cells, against 13, because on a branch of their own the entries share only the trunk with those registers and the derates on the rest of both trees cost more than the entries gained. Neither was kept. The entries stay on the register tree, and the class fell with the correlated estimate and the smaller margin:

.. list-table::
   :header-rows: 1

   * - Decoder inputs
     - 1.3
     - 1.4
   * - hold cells of the class
     - 959
     - 816
   * - worst hold slack before repair, FF, trial routes (ps)
     - -43.2
     - -26.1
   * - worst setup path of dec_app_data at SS
     - +19.7 ps, dec_app_data[58] into u_spine.g_app_entry[2].entry_data[58] (top_signoff_16), +16.9 ps flat
     - +68.6 ps, dec_app_data[51] into u_spine.g_app_entry[3].entry_data[51], on sign-off's SS extraction of the top; the top's worst path is elsewhere (+59.6 ps)

Scan order
----------

After the tree is built and balanced, flow/rrc_top/scan_order.tcl takes the top's chains as stitched after placement and orders them again along the tree (Specification, section 'Modes and scan'). It keeps each chain's ports and its first and last flop, walks the domain's other flops one subtree and one leaf at a time, cuts the walk into chains of equal length, and writes the new order to a chain record of its own beside the routed netlist. Buffers and inverters that served only the old chain wires are taken out. The first clean build of f882b74 stopped in it, because the placement's repair had put a CKINV cell on a chain wire that the trace did not follow, and 2ff09b4 follows those too.

.. list-table::
   :header-rows: 1

   * - Top's shift paths
     - 1.3
     - 1.4
   * - steps between flops on different leaves
     - 1,766 (on the release 1.3 placement)
     - 1,646 before the order, 495 after
   * - hold cells on shift paths (hold-classes)
     - 533
     - 16
   * - worst shift hold slack before repair, FF (ps)
     - -14.2
     - +3.9

The scan shift test passed on all 21 chains of the routed netlists with the new record (own_checks_18, and again in own_checks_19), as did the floorplan check's chain rules and the spare check. The slice's chains were not ordered again. Its routed layout holds 116 hold cells on shift paths, 104 of them on the 451 of its 1,746 steps that change leaf and 12 on the scan_in port paths (scan_order_01), 14% of the slice's 832 hold cells. Ordering them would rebuild the slice, whose layout this release keeps, and with it the slice's drc draws (section 'drc draws').

Smaller items
-------------

- The scan_in port cells are moved to their pins with the ``det_llr_`` ones once the tree is built (flow/rrc_top/port_cells.tcl). The placer had left them 50 to 110 um away. The block's view now reads no single pin more than 2.2 ps optimistic at any corner (the setup of scan_out[10] at FF), against 9.1 ps on the hold of scan_in[14] at SS in release 1.3, and no scan_in pin is among the ten largest (own_checks_18 and own_checks_19).
- make handoff carries func_typical.rpt and shift_typical.rpt of make flat-timing, and fails on an empty file as on a missing one. The budgets and clock reports are made at SS and FF only.
- The build stamps hash file content with paths relative to the checkout, and the stamp recipes run under make -n. The release build's rrc_slice and rrc_top folders, copied into a fresh clone of b48e485 (stamps_copy_01), left ``make -n route-slice route-top handoff-slice handoff-top`` and both spare lists with nothing to do but the stamp lines and route-slice's routed timing reports, a recipe that runs on every call.

Budget coverage
---------------

Coverage of each slice port budget in each copy: the -max less the copy's need at SS, and the copy's allow less the -min, the smaller of SS and FF, from flat timing on sign-off's extractions (make budgets-top). The table is made by scripts/budget_coverage.py from own_checks_16 (1.3) and own_checks_19 (1.4), whose make budget-coverage ran the same script as a check and passed ("BUDGET COVERAGE PASS: 64 cells, each covered by 10 ps or more"). The budget record's rule asks for 10 ps in every cell.

.. list-table::
   :header-rows: 1

   * - Group and copy
     - 1.3, -max (ps)
     - 1.3, -min (ps)
     - 1.4, -max (ps)
     - 1.4, -min (ps)
   * - ``seq_`` inputs, u_slice0
     - 331.1
     - 34.8
     - 267.9
     - 37.3
   * - ``seq_`` inputs, u_slice1
     - 299.4
     - 34.2
     - 285.4
     - 46.9
   * - ``seq_`` inputs, u_slice2
     - 320.3
     - 32.9
     - 316.5
     - 36.2
   * - ``seq_`` inputs, u_slice3
     - 297.9
     - 35.2
     - 300.1
     - 49.6
   * - ``app_`` inputs, u_slice0
     - 47.2
     - 98.1
     - 27.7
     - 107.4
   * - ``app_`` inputs, u_slice1
     - 164.5
     - 41.0
     - 208.3
     - 41.6
   * - ``app_`` inputs, u_slice2
     - 24.4
     - 102.2
     - 62.2
     - 105.7
   * - ``app_`` inputs, u_slice3
     - 201.1
     - 31.5
     - 156.8
     - 37.1
   * - ``cap_`` inputs, u_slice0
     - 313.6
     - 35.2
     - 322.7
     - 32.9
   * - ``cap_`` inputs, u_slice1
     - 301.9
     - 35.8
     - 313.1
     - 40.0
   * - ``cap_`` inputs, u_slice2
     - 348.1
     - 38.0
     - 351.1
     - 36.0
   * - ``cap_`` inputs, u_slice3
     - 353.0
     - 36.6
     - 321.3
     - 39.4
   * - ``pri_`` inputs, u_slice0
     - 313.9
     - 50.6
     - 260.1
     - 43.6
   * - ``pri_`` inputs, u_slice1
     - 304.3
     - 45.9
     - 260.5
     - 42.5
   * - ``pri_`` inputs, u_slice2
     - 284.4
     - 52.4
     - 301.1
     - 45.6
   * - ``pri_`` inputs, u_slice3
     - 329.7
     - 44.4
     - 264.6
     - 46.0
   * - ``wgt_`` inputs, u_slice0
     - 339.3
     - 36.2
     - 350.5
     - 33.9
   * - ``wgt_`` inputs, u_slice1
     - 234.9
     - 38.0
     - 300.1
     - 44.2
   * - ``wgt_`` inputs, u_slice2
     - 337.0
     - 37.2
     - 340.8
     - 34.0
   * - ``wgt_`` inputs, u_slice3
     - 305.2
     - 36.6
     - 313.9
     - 42.1
   * - ``pri_`` outputs, u_slice0
     - 198.1
     - 33.0
     - 157.6
     - 33.2
   * - ``pri_`` outputs, u_slice1
     - 307.0
     - 29.2
     - 236.3
     - 36.5
   * - ``pri_`` outputs, u_slice2
     - 272.7
     - 29.8
     - 296.7
     - 31.9
   * - ``pri_`` outputs, u_slice3
     - 307.8
     - 30.9
     - 240.1
     - 33.8
   * - ``cnt_`` outputs, u_slice0
     - 201.8
     - 62.1
     - 207.1
     - 51.1
   * - ``cnt_`` outputs, u_slice1
     - 310.1
     - 19.3
     - 266.1
     - 12.5
   * - ``cnt_`` outputs, u_slice2
     - 221.3
     - 33.4
     - 212.1
     - 26.3
   * - ``cnt_`` outputs, u_slice3
     - 308.7
     - 20.4
     - 240.9
     - 26.1
   * - ``cmb_`` outputs, u_slice0
     - 127.8
     - 86.4
     - 140.8
     - 95.1
   * - ``cmb_`` outputs, u_slice1
     - 302.4
     - 25.0
     - 296.5
     - 13.2
   * - ``cmb_`` outputs, u_slice2
     - 101.4
     - 90.8
     - 86.6
     - 99.8
   * - ``cmb_`` outputs, u_slice3
     - 306.1
     - 11.5
     - 341.1
     - 12.4

Release 1.4 keeps at least 27.7 ps of every -max and 12.4 ps of every -min, so the budget record's rule holds in every group and copy. The first build of release 1.4 (make_signoff_22, commit b48e485) broke it in two -min cells, the ``cmb_`` outputs of u_slice3 with 5.3 ps (at SS) and the ``cnt_`` outputs of u_slice1 with 8.7 ps (at FF), and held the ``cmb_`` outputs of u_slice1 with 10.5 ps. Its second repair reads the allowance at FF on the trial routes, corrected by leads measured on the release 1.3 placement, which the new placement moved by up to 6 ps, and the SS allowance was 3.2 ps shorter than the FF one in u_slice3. A larger loss for that error moved the balance past its own limit in make_signoff_23.

The release takes the budgets to the routed top instead (flow/rrc_top/budget_measure.tcl and budget_eco.tcl, the stage after detailed routing; Specification, section 'Timing repair'). Flat timing of the routed top and its four slices, on the top's extraction with the platform's rules and the slice's own extraction, one corner a session, reads the allowance as make budgets-top does; its reading of the release layout before the stage equals the first build's own checks (own_checks_18) in every output group and copy, to the 0.1 ps they print. Sixteen paths lay short of the -min plus 12 ps (the rule's 10 ps and 2 ps for the new cells' estimated wires): ten from ``cnt_`` outputs of u_slice1 at FF, by 1.0 to 3.3 ps, five from ``cmb_`` outputs of u_slice3 at SS and FF, by up to 6.7 ps at SS, and one from the ``cmb_`` outputs of u_slice1 at SS, by 1.5 ps. The stage's hold repair on that extraction, with every other cell locked, put one HB1xp67_ASAP7_75t_R before each of the sixteen registers and routed their 32 nets again with no violation. The second reading found no path short, so the second round left the layout as it was. The stage's readings, as coverage of the -min (ps):

.. code-block:: text

                               before the stage    after the stage
   cmb_ outputs, u_slice3, SS        5.3               12.4
   cmb_ outputs, u_slice3, FF        8.5               13.7
   cnt_ outputs, u_slice1, FF        8.7               12.5
   cmb_ outputs, u_slice1, SS       10.5               13.2

The layout before the stage is that of the first build. The stage's export of it is byte for byte the DEF that the same export gave on make_signoff_24, a rebuild of b48e485 (the trial run budget_eco_01), whose routed top holds the same cells by flavour as make_signoff_22's (21,657 logic cells, 2,396 LVT and 19,261 RVT, as in slvt_top_02). The other figures of this record that do not come from the release runs were therefore read on the release's placement, tree and routing, before the stage.

Other checks
------------

Every own check of make signoff passed (own_checks_19). Excerpts, SS first where a check reads both corners:

.. code-block:: text

   9010 logic cells (L 111, R 8899) and 192 spare cells: SL 0.0%, limit 35%
   SCAN SHIFT PASS 4 chains
   SCAN SHIFT PASS 21 chains
   XCHECK PASS
   setup func slow worst 32.8 ps total 0.0 ps failing endpoints 0
   hold func fast worst 5.3 ps total 0.0 ps failing endpoints 0
   setup shift slow worst 220.5 ps total 0.0 ps failing endpoints 0
   hold shift fast worst 5.3 ps total 0.0 ps failing endpoints 0
   FLAT TIMING PASS
   u_slice1 registers' mean -4.1 ps from the top's own, limit 10 ps
   skew of 15038 registers 27.0 ps (u_spine.g_slice[2].weight_sent[5]$_DFF_P_/CLK at 349.2, u_spine.g_llr_skid[0].entry_data[236]$_DFF_P_/CLK at 376.2), limit 100 ps
   CLOCK TREE PASS
   u_slice1 registers' mean -8.3 ps from the top's own, limit 10 ps
   CLOCK TREE PASS
   SLICE CLOCK PASS: within 3 ps
   SLICE CLOCK BAD CASE PASS
   BUDGET COVERAGE PASS: 64 cells, each covered by 10 ps or more
   BUDGET COVERAGE BAD CASE PASS                 (a rule of 1000 ps must fail)
   MODEL TIMING PASS                             (the slice's views)
   MODEL TIMING PASS                             (the block's views)
   MODEL TIMING BAD CASE PASS
   SRAM PADS BAD CASE PASS
   PASS farthest of 21616 logic cells rebuffer1711 (INVx3_ASAP7_75t_R) at (44.739, 24.165) um, 21.1 um from cluster 01, limit 30 um
   keep-out: 57 logic cells left out of the reach, the farthest 108.4 um from a full cluster
   SPARES PASS                                   (slice and top, and the five bad cases)

make handoff wrote 38 files, the TT flat timing reports among them, and its manifest names commit 933ecaf and both levels' PASS. The SLVT share of the top is not part of make signoff. scripts/check_vt_share.py on the top's routed DEF of make_signoff_25 read "21673 logic cells (L 2396, R 19277) and 448 spare cells: SL 0.0%, limit 35%" (slvt_top_03).

.. list-table::
   :header-rows: 1

   * - Floor of this release
     - Result
   * - both levels SIGNOFF PASS, both release runs pass
     - met: slice_signoff_19, top_signoff_19, slice_release_16, top_release_16
   * - flat timing passes every mode at SS, TT and FF, flat hold at least +5 ps at FF, flat setup at SS no less than +16.9 ps
     - met: +32.8 ps setup at SS, +5.3 ps hold at FF, +156.7 and +18.7 ps at TT (own_checks_19)
   * - every slice port budget covered by 10 ps in every group and copy
     - met: every -min by at least 12.4 ps (``cmb_`` of u_slice3), every -max by at least 27.7 ps (``app_`` of u_slice0); the first build of b48e485 had 5.3 and 8.7 ps in two -min cells
   * - each slice copy's mean register arrival within 10 ps of the top's own at SS and FF
     - met: -2.8 to -4.1 ps at SS, -7.1 to -8.3 ps at FF
   * - skew, insertion and IR drop within the specification and each level's share
     - met: 27.0 ps of 100 ps, 376.2 ps of 595 ps, 228.7 ps of 350 ps inside the slice; 0.55% of 0.75% (slice), 1.39% of 2.25% (top)
   * - the views within the own 5 ps
     - met: 2.4 ps (slice), 1.4 ps (block), 2.2 ps on a single pin of the block
   * - fewer hold buffers than 2,784, each class with its reason
     - met: 2,164 (section 'Hold cells by class')
   * - the top's setup at sign-off and flat setup at SS, aim +38.4 and +26.9 ps, floor +19.7 and +16.9 ps
     - above the aim: +59.6 and +32.8 ps
   * - the slice's budget set and both outlines unchanged
     - met: constraints/rrc_slice.func.sdc and both die areas as in release 1.3

Not run, and seen and left alone
--------------------------------

- The second hold repair after the tree still reads the slice outputs' allowance at FF only, on the trial routes and the leads, which read up to 6 ps differently on a new placement. The budget stage after routing now holds the budgets on the extraction, so that error costs cells there and no longer coverage. The two repairs were not merged.
- The budget stage pads in the slice views' timing with one clock uncertainty for both corners, and takes an SS shortfall at 0.56 of itself at FF. Where SS binds, a path can come out with more padding at SS than it needs. Its second round did nothing in the release, since the first left no path short. The stage's last check was seen to fail on the first reading of that layout, which held 16 short paths (make check-budget-stage-bad, run budget_stage_bad_01 on the build of budget_eco_01).
- The estimate gives the clock nets about 18% more capacitance than the extraction, which sees their routing rule's spacing, and the balance's leads carry that.
- The router's estimate can take the extraction rules as well as layer values. That was not tried.
- The decoder inputs keep the largest class of hold cells, set by the input budget's reference: an input delay has no common path credit against the capturing register.
- The slice's shift paths keep 116 hold cells, since the slice's layout was kept (section 'Scan order').
- Flat hold at FF is +5.3 ps, on the floor's 5 ps.
- The balance was read at SS and FF, not at TT.
- The top's leakage did not move (0.0110 mW) and was not analysed further.

drc draws
---------

The sign-off drc runs its deck on a sample of 10 um windows, 40 of the slice's 198 and 192 of the block's 960 per seed, and favours windows that hold more of the level's own signal wires. Release 1.4's layouts were drawn with ``signoff run signoff/NAME.toml --only drc --seed N``, each with its own --out, and scripts/drc_windows.py counts the distinct windows.

Slice
~~~~~

The slice's layout is that of release 1.3. The first build of release 1.4 reproduced its DEF byte for byte, and KLayout's layout comparison of the two GDS files found no difference. The release build's slice DEF is byte for byte that of make_signoff_24, a rebuild of b48e485 in this session, and KLayout's strmcmp finds the two GDS files equal. Seeds 1 to 36 were drawn on release 1.3's GDS (slice_signoff_16 and slice_signoff_18, release 1.3's seeds 2 to 4, and slice_drc_seed_18 to slice_drc_seed_49). Seeds 37 to 42 were drawn on make_signoff_24's GDS and seeds 43 to 55 on the release build's, at one thread each, three to six at a time beside the block's draws (slice_drc_seed_50 to slice_drc_seed_68, 1,640 to 2,401 s). Every draw passed with no judged marker, and the stock markers lie in the 11 rules of seed 1. Of the 24 windows that seeds 1 to 36 had never drawn, seeds 37 to 55 drew 14, adding 1, 1, 0, 0, 1, 1, 1, 1, 0, 4, 2, 0, 0, 0, 1, 0, 0, 1 and 0 in turn, so 188 of the 198 windows (94.9%) have been drawn. The 10 never drawn (5.1% of the die):

.. code-block:: text

   distinct windows of seeds 1 to 55: 188 of 198 (94.9%)
   windows never drawn: 10
     column 3 row 0: no cell origin, under g_store\[0\].g_bank\[1\].u_sram.u_macro
     column 0 row 4: no cell origin, under g_store\[0\].g_bank\[0\].u_sram.u_macro, g_store\[1\].g_bank\[0\].u_sram.u_macro
     column 2 row 6: no cell origin, under g_store\[1\].g_bank\[1\].u_sram.u_macro
     column 0 row 8: no cell origin, under g_store\[1\].g_bank\[0\].u_sram.u_macro
     column 7 row 9: 1 logic
     column 7 row 10: no cell origin
     column 5 row 14: no cell origin, under g_store\[3\].g_bank\[2\].u_sram.u_macro
     column 10 row 15: no cell origin
     column 8 row 16: no cell origin
     column 9 row 17: no cell origin

Five lie under SRAMs, whose layout is a black box of LEF pins, and five in columns 7 to 10 of rows 9 to 17, where the DEF places one cell origin among them. The draw rarely picks them, and later seeds can still draw them: seeds 43 to 55 added 10.

Block
~~~~~

The budget stage changed the block's layout after the first build, so the block was drawn again on the release's GDS. Seed 1 is the draw of top_signoff_19, which top_release_16 repeated on the same 192 windows. Seeds 2 to 10 were drawn on it at four threads each, two or three side by side and beside the release's other runs (drc_seed_29 to drc_seed_37, 3,430 to 4,425 s). Every draw passed with no judged marker, and the stock markers lie in the 15 rules of seed 1 (182,246 to 186,418 per draw). The distinct windows:

.. code-block:: text

   build/signoff/rrc_top/drc: 192 windows, 192 distinct, 192 not in an earlier folder
   build/drc/top_seed2/drc: 192 windows, 192 distinct, 87 not in an earlier folder
   build/drc/top_seed3/drc: 192 windows, 192 distinct, 70 not in an earlier folder
   build/drc/top_seed4/drc: 192 windows, 191 distinct, 56 not in an earlier folder
   build/drc/top_seed5/drc: 192 windows, 191 distinct, 50 not in an earlier folder
   build/drc/top_seed6/drc: 192 windows, 192 distinct, 48 not in an earlier folder
   build/drc/top_seed7/drc: 192 windows, 192 distinct, 41 not in an earlier folder
   build/drc/top_seed8/drc: 192 windows, 192 distinct, 30 not in an earlier folder
   build/drc/top_seed9/drc: 192 windows, 190 distinct, 25 not in an earlier folder
   build/drc/top_seed10/drc: 192 windows, 191 distinct, 30 not in an earlier folder
   distinct windows of all draws: 629 of 960 (65.5%)

The other 331 windows of the block (34.5% of the die) have not been drawn on the release's GDS. All of them lie over the four slice placements, whose own GDS has been drawn on 94.9% of its windows (section 'Slice'), and every window of the spine and the strips has been drawn. scripts/drc_windows.py with --def lists them. Seeds 2 to 9 added as many windows, seed by seed, as on the first build's GDS, and seed 10 still added 30, so later seeds can draw more of them.

The first build's GDS (b48e485) was drawn with seeds 1 to 9 before the release (top_signoff_18 and drc_seed_21 to drc_seed_28), on 599 of the 960 windows and with no judged marker. It differs from the release's GDS in the stage's 16 hold cells, the fill around them and the wires of their 32 nets (KLayout's strmcmp), and those draws are not counted for the release.

CI
--

``.ci/run`` ran on a clean clone of commit 90d7a6c, which adds the budget stage's bad case and a path fix in the checks to the release commit, with CI=true and an empty HOME, while the record runs and two drc draws shared the machine, and passed in 704 s (ci_10). It passed on b48e485 in 317 s (ci_09).
