GATE.S.1 on the spine's lowest row
==================================

Every drc draw of the released block, the release's own draw (seed 1) and drc_seed_08 to drc_seed_14 (seeds 2 to 8), has 33 markers of GATE.S.1, the exact horizontal gate pitch of 54 nm. The sign-off command counts the rule among those that stock blocks break and judges none of it. The record Legal M4 pads on the SRAM supply pins (section 'The block's drc') put them down to an empty site beside an OA332x1 cell. No site is empty there. The markers come from the stock cell's own layout at the edge of the core, and the layout of release 1.1 is left as it is.

Markers
-------

The 33 markers lie in three places, 11 in each, every one 88 nm wide and together running from y = 2.145 to 2.45 um. Each place is the right-hand edge of an OA332x1 cell placed mirrored (FN) in ROW_0, the lowest row of the core (y = 2.16 um, 4,368 sites from x = 1.728 um). The neighbour on the right is a hold or port buffer that abuts the cell:

.. list-table::
   :header-rows: 1

   * - Marker x (um)
     - Cell, placed at (um)
     - Neighbour on the right, placed at (um)
   * - 119.485 to 119.573
     - u_spine._14241_ OA332x1, 118.962 to 119.556, FN
     - input346 HB1xp67, 119.556, FN
   * - 120.295 to 120.383
     - u_spine._14287_ OA332x1, 119.772 to 120.366, FN
     - hold5975 HB3xp67, 120.366, N
   * - 121.213 to 121.301
     - u_spine._14286_ OA332x1, 120.690 to 121.284, FN
     - output662 HB1xp67, 121.284, N

The routed DEF shows the abutment directly:

.. code-block:: text

   ROW ROW_0 asap7sc7p5t 1728 2160 N DO 4368 BY 1 STEP 54 0 ;
   - u_spine._14241_ OA332x1_ASAP7_75t_R + PLACED ( 118962 2160 ) FN ;
   - input346 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 119556 2160 ) FN ;
   - u_spine._14287_ OA332x1_ASAP7_75t_R + PLACED ( 119772 2160 ) FN ;
   - hold5975 HB3xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 120366 2160 ) N ;
   - u_spine._14286_ OA332x1_ASAP7_75t_R + PLACED ( 120690 2160 ) FN ;
   - output662 HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 121284 2160 ) N ;

The DEF has no blockage section, the slices' row halo (0.54 um) lies about 23 um above this row, and the nearest tap cells in it are at x = 101.5 and 126.5 um. A sweep of all 1,432 rows against the cells' LEF widths finds no empty site anywhere in the block. The fill step ran the stock filler placement with the platform's list of fill and decap cells in both flavours and placed 43,983 of them, 3,842 of which are the one-site FILLERxp5. The level's DONT_USE_CELLS names ``FILLERxp*``, but that does not keep the filler placement from them.

Cause
-----

Gates are drawn 20 nm wide at a pitch of 54 nm, with one gate in the middle of every site, and abutting cells continue that comb. In the platform's GDS, OA332x1 draws its outermost gate on the origin side (cell x = 17 to 37 nm) from -3.5 to 273.5 nm, where the gate next to it and the edge gates of the buffers beside it run from -5 to 275 nm:

.. code-block:: text

   OA332x1_ASAP7_75t_R, layer 7 (gate), cell coordinates in um
     (0.017, -0.0035) to (0.037, 0.2735)      origin-side gate, short at both ends
     (0.071, -0.005)  to (0.091, 0.275)       next gate, full length
   HB1xp67_ASAP7_75t_R
     (0.017, -0.005)  to (0.037, 0.2755)      full length

Placed FN, the origin side is the cell's right edge. In any inner row the gates of the rows above and below reach 3.5 to 5 nm across the row boundary and overlap the short ends, so the merged gate column is whole. ROW_0 has no row below it. There the short gate starts 1.5 nm above its two neighbours, it no longer shields them over their whole length, and the deck's space check reports the outer pair: 88 nm apart, which is two pitches less one gate width. That is why the marker reads like a missing gate. The deck subtracts the fin layer from each marker, which cuts it into 11 pieces.

The two other OA332x1 cells in ROW_0 (u_spine._15001_ at x = 113.076 um and u_spine._14237_ at 116.586 um, also FN) have no marker, because their right-hand neighbours (SDFHx1 and HB2xp67) start with a short gate too. No OA332x1 is placed in the top row of the core. Of the block's 827 OA332x1 cells, these five are the only ones in an outermost row, and orientation plays no part: an OA332x1 placed N shows the same step at its left edge (section Runs).

The slice
---------

The slice's draws, the release's own (seed 1) and slice_drc_seed_04 to slice_drc_seed_11 (seeds 2 to 9), have no GATE.S.1 marker. The slice places 20 OA332x1 cells (11 S and 9 FN), and every one has a filled row above and below it over its whole width, so none stands at the edge of the core or of an SRAM halo. The same scan of the whole gate layer as for the block (below) finds no short gate between two longer ones at an open row edge in the slice's GDS.

Runs
----

The flow's own KLayout deck for the platform was run on clips of the block's GDS, with the front-end layers up to V0 only. In the second clip the three short gate ends were drawn down by 1.5 nm, to the line of their neighbours, which is not a fix but shows the cause:

.. list-table::
   :header-rows: 1

   * - Clip of the released GDS
     - GATE.S.1 markers
   * - x = 112 to 123 um, y = 1.9 to 3.3 um, as released
     - 33, at x = 119.485, 120.295 and 121.213 um
   * - the same, with the three gate ends drawn 1.5 nm lower
     - 0
   * - the whole width, y = 0 to 3.3 um (lowest rows)
     - 33, the same three places
   * - the whole width, y = 387.6 to 390.96 um (top rows)
     - 0
   * - one row built from the platform's cells alone: HB1xp67, OA332x1 N, two HB1xp67, OA332x1 FN, HB1xp67
     - 22, at the N cell's left edge and the FN cell's right edge

A scan of the merged gate layer of the whole GDS for a gate that ends short of both neighbours while they run past it found these three places and no other, in the block with its four slices and in the slice alone. The scan looks only for this pattern, not for every way in which GATE.S.1 can fail.

Fix
---

None. The step belongs to the platform's OA332x1 layout, the rule is one that stock blocks break, and the block's fill and placement leave no site empty. Nothing was changed in the flow, and no layout was built or signed off again for this record. Keeping OA332x1 out of the outermost rows would remove the three markers, but that was not tried.
