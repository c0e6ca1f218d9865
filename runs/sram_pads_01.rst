Legal M4 pads on the SRAM supply pins
=====================================

Release 1.0 left the block not signed off on its drc alone: 9,002 markers of M4.W.3 in the 192 of 960 windows that the deck ran (runs/release_1_0.rst). This record gives their cause, the fix in the slice's layout and the runs on it.

Cause
-----

The slice's macro grid joins its 0.312 um M5 straps to each SRAM's M4 supply pins with ``add_pdn_connect -layers {M4 M5}``. The pins are horizontal M4 bars 96 nm tall (the macro's LEF), and the grid generator draws each crossing as the via VIA45_1_5_58_58: five 24 nm cuts in a row at a pitch of 58 nm, with an M4 pad of 312 x 96 nm, the whole crossing. 96 nm is four times M4's 24 nm minimum width, and M4.W.3 allows only odd multiples. In the slice's own drc the check draws the SRAM's LEF pins, so each pad lies inside a drawn pin of the same height and the union passes. In the block the pins are not drawn, and the pads inside the slice's GDS stand alone.

None of the via command's options changes that pad. Each was tried on the slice's floorplan of release 1.0, from its tapcell stage, with the router's grid generator:

.. list-table::
   :header-rows: 1

   * - Option
     - Result on the SRAM pins
   * - ``-min_width_layers M4``, ``-max_rows 1``, ``-min_width_layers {M4 M5}``, ``-split_cuts {M4 0.048}``, ``-cut_pitch {0.058 0.048}``
     - the same VIA45_1_5_58_58 with its 96 nm pad
   * - ``-ongrid M4``, alone or with ``-fixed_vias VIA45``
     - the same pad moved onto an M4 track, where it leaves the pin, so the generator removes more than 1,000 of them and reports every SRAM cut off from the grid
   * - ``-fixed_vias VIA45 -max_columns 1``
     - one cut a crossing, its 24 nm pad centred on the pin, with edges 12 nm off the 24 nm grid
   * - ``-dont_use_vias .*``, alone or with ``-fixed_vias VIA45``, and ``-fixed_vias M5_M4widePWR0p864``
     - no via on the SRAM pins, every SRAM cut off from the grid

Fix
---

A stage after the grid (flow/rrc_slice/sram_pads.tcl, sourced with the M6 bands by flow/rrc_slice/post_pdn.tcl) finds every macro's M4 supply pins and every via of the supply nets whose M4 pad overlaps one. It replaces each by VIA45_1_5_58_58_PAD72: the same via with its M4 pad cut to 72 nm, placed 12 nm lower, so that the pad runs from the pin's lower edge to 72 nm above it. The five cuts and the M5 pad move with it into the pad's middle, with 24 nm of M4 above and below each cut (V4.M4.EN.1 wants 11 nm on two opposite sides), and the pad stays 312 nm wide (M4.W.5 wants 44 nm). Every edge lies on the 24 nm grid in every placement of the slice, since the pins and the die's height are multiples of 48 nm. With the pin drawn, as in the slice's drc, the union is the pin itself.

.. figure:: ../doc/images/rrc_slice_sram_pad.png
   :width: 480
   :alt: an M5 strap landing on an SRAM supply pin, with a 72 nm M4 pad and five cuts

   One strap landing on the lowest VSS pin of g_store[0].g_bank[0] in the slice of release 1.1: the pin from the SRAM's LEF (grey), the M4 pad (red), the V4 cuts (black) and the M5 strap (hatched). Drawn by ``make picture-sram-pad`` from the GDS and DEF of slice_signoff_12.

The stage then fails (FLW-0972) on any M4 shape of a supply net over an SRAM supply pin that is an even multiple of 24 nm tall, has an edge off that grid, or leaves the pin. ``make check-sram-pads-bad`` runs that check alone on the grid as the generator draws it and requires the failure. Seen in make_signoff_06:

.. code-block:: text

   11880 vias on SRAM supply pins given 72 nm M4 pads            (the flow's floorplan log)
   M4 over 1320 SRAM supply pins is legal
   [ERROR FLW-0972] 11880 illegal M4 shapes over SRAM supply pins (make check-sram-pads-bad)
   SRAM PADS BAD CASE PASS

Cuts and drop
-------------

The fix keeps every cut. Each SRAM's pins are joined by 495 vias a net of five cuts each, both before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (slice_signoff_10)
     - Pads of 72 nm (slice_signoff_11)
   * - V4 cuts on each SRAM's VDD pins, and on its VSS pins
     - 2,475 and 2,475
     - 2,475 and 2,475
   * - Slice's static drop, VDD (%, share 0.75)
     - 0.552
     - 0.552
   * - Slice's static drop, VSS (%, share 0.75)
     - 0.516
     - 0.521

The cut counts come from the stage's own report (``V4 cuts on the pins of ...``, one line for each macro and net, the same for all twelve) and, for release 1.0, from its check alone on the old grid. No strap was widened or added.

The slice's drc
---------------

slice_signoff_11 (seed 1, 40 of 198 windows) has no judged marker, as before. Its stock markers, which the sign-off command does not judge, are in the same rules as before, less one:

.. code-block:: text

   rule              slice_signoff_10   slice_signoff_11
   V4.M5.AUX.2             12,979             12,934
   V2.M3.AUX.2              3,707              3,797
   V5.M6.AUX.2              2,302              2,333
   M1.S.2                   1,421              1,426
   LIG.S.4-5                1,421              1,424
   M4.S.5                     366                308
   M5.S.5                      88                 70
   LIG.LISD.S.7                40                 40
   V0.S.1                      21                 21
   M4.S.3                      19                 14
   M4.S.4                       5                  0
   all                     22,369             22,367

The counts move a little because the slice was placed and routed again (below).

The block's drc
---------------

make_signoff_06 (commit 3c04db7, a clean clone) built both levels again on the new grid, and the block's drc passed with seed 1 (top_signoff_11). Seeds 2 to 4 were run on the same layout with ``signoff run signoff/rrc_top.toml --only drc --seed N -j 4`` (runs drc_seed_05 to drc_seed_07, side by side, about 37 minutes each). No draw has a judged marker:

.. code-block:: text

   top_signoff_11  seed 1  PASS  drc  3 of 3 items passed, 1130 s   187,353 stock markers in 16 rules
   drc_seed_05     seed 2  PASS  drc  3 of 3 items passed, 2213 s   185,240 stock markers in 16 rules
   drc_seed_06     seed 3  PASS  drc  3 of 3 items passed, 2217 s   184,346 stock markers in 16 rules
   drc_seed_07     seed 4  PASS  drc  3 of 3 items passed, 2222 s   187,041 stock markers in 16 rules

The draws overlap. ``scripts/drc_windows.py`` locates each window that a draw ran by its input to the deck, and counts the distinct ones:

.. code-block:: text

   top_signoff_11 (seed 1)  192 windows, 192 distinct, 192 new
   drc_seed_05 (seed 2)     192 windows, 192 distinct,  87 new
   drc_seed_06 (seed 3)     192 windows, 192 distinct,  67 new
   drc_seed_07 (seed 4)     192 windows, 191 distinct,  55 new
   distinct windows of all draws: 401 of 960 (41.8%)

So 559 of the block's 960 windows were not checked by any draw. The same count on release 1.0's four draws gives 404 of 960, where runs/release_1_0.rst gave about 395 from a grid of 10 um squares; the deck's windows divide the die evenly, 9.97 by 9.77 um, which the script now follows. Its count on the slice's three draws of release 1.0 is 68 of 198 windows.

Against release 1.0's draws, M4.W.3 is gone and one stock rule is new: GATE.S.1 (exact horizontal gate pitch), 33 markers in each draw. They lie in three places on the spine's lowest row (x 119.5, 120.3 and 121.2 um, y 2.1 to 2.5 um), each at the right-hand edge of an OA332x1 cell placed mirrored (FN), so they come from the cell's own layout and not from the pads. Run record gate_s1_01 traces them to a short gate end of the stock cell on a row with no row below, with no empty site there, which corrects the first reading of an empty site. The sign-off command counts GATE.S.1 among the rules that stock blocks break, and judges none of it. Release 1.0's layout had no such placement in its draws.

With the row mended, signoff/pending is gone, and ``make check-drc-markers`` and its two bad inputs, which stood in for the block's drc, were taken out of make signoff and out of the project (commit ade3ec2). What they found on release 1.0 stays in runs/release_1_0.rst and runs/top_signoff_09.rst.

Both levels again
-----------------

The new grid changes the routing capacity that the routability-driven placement estimates over the SRAMs, so both levels came out placed, routed and timed anew. make_signoff_06 took 26.7 minutes on 12 threads. Its own checks stopped at the marker check's bad inputs, which had no markers left to find; every check before it passed (own_checks_07), and ``make check-sram-pads-bad`` passed when run alone. Release 1.1 repeats the whole of make signoff without that check (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - make_signoff_06
   * - Slice setup and hold slack, every mode and corner (ps)
     - +38.0, +11.4
     - +28.2, +6.1
   * - Block setup and hold slack (ps)
     - +44.9, +14.3
     - +28.4, +11.8
   * - Flat setup and hold (ps)
     - +33.3, +8.1
     - +21.9, +1.0
   * - Clock insertion from the block pin, SS (ps)
     - 380.3
     - 389.6
   * - Skew across both levels, SS and FF (ps)
     - 32.9, 41.2
     - 31.7, 32.3
   * - Slowest view optimism against flat timing (ps)
     - 2.7
     - 1.8
   * - Slice's static drop, VDD and VSS (%)
     - 0.55, 0.52
     - 0.55, 0.52
   * - Block's static drop, VDD and VSS (%)
     - 0.92, 1.22
     - 0.96, 1.86
   * - Cells after routing, slice and block
     - 9,145, 22,371
     - 9,349, 22,059
   * - Power on test=workload, TT, slice and block (mW)
     - 64.74, 264.96
     - 64.78, 265.28
   * - ``cmb_`` budget: largest need at SS against 580 ps, smallest allowance at FF against -35 ps
     - 562.3, -30.1
     - 497.9, -22.4
   * - Judged drc markers, slice and block (seed 1)
     - 0, 9,002
     - 0, 0

Two figures moved the wrong way and are worth reading:

- Flat hold is +1.0 ps, on the path from the scan_in[19] port to u_spine.g_prior_skid[5].entry_data[25] at FF. Its input delay is taken from a spine register's clock pin, whose latency flat timing gives as 204.4 ps, 5% less than the sign-off command's 215.2 ps, as if only flat timing applied the cells' early derate to it. Sign-off reads the same path at +11.8 ps. The check passes, with little to spare.
- The block's VSS drop rose from 1.22% to 1.86%, at the clock root buffer clkbuf_0_clk_registers5083, which the tree builder placed at (110.1, 117.2) um in this layout. It is within the top's share of 2.25%, and with the slice's 0.52% within the 3% of the whole.
