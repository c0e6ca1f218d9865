First placement of the top
==========================

The netlist of top_synth_01 (RTL 2bfe5c8, unchanged at commit 1d6db1e, where the run was made) was taken through floorplan, slice placement, scan swap, a first global placement, scan stitching, timing-driven global placement with repair, detailed placement and a setup repair (``make place-top``, four threads, about 100 s from the netlist). The slices are read as the abstract and timing views written from the slice's placed database of slice_place_01 (RTL 0002ed9), so every figure below is an estimate until the views come from the routed slice. Timing is read at the slow corner on placement parasitics with ideal clocks, the functional constraints (scan_en held at 0), the 5% derates and 27 ps of setup uncertainty, 57 ps between clk and cfg_clk.

Floorplan
---------

The slice abstract is 107.136 x 174.96 um with every signal pin on M4 on its east edge. Each size of the top follows from that outline, from the grids and from where the top's logic goes.

.. list-table::
   :header-rows: 1

   * - Part
     - Size (um)
     - Reason
   * - Slice rows
     - at y = 25.92 and 207.36
     - Both are multiples of 8.64 um, which is a whole number of rows (0.27), M4 tracks (0.048) and M6 tracks (0.064), so every copy keeps its M4 pins and M6 supply straps on the top's tracks. The slice placement checks this.
   * - Channel between slice rows
     - 6.48
     - The least height above 174.96 that reaches the next multiple of 8.64 (181.44). It carries the clock from the east pin to the spine and the 44 east pins beside clk, two to a track pair on M4 and M6.
   * - South strip
     - 23.76 (with 2.16 of margin below)
     - Puts the lower slice row on the 8.64 grid. The decoder side holds 5,376 of the 8,159 flops (skid buffer, input buffer, last two stages), about 2,400 um2 after scan swap, which the strip holds at about half its area (3,077 um2 placed in 6,203 um2 with the margin).
   * - Spine
     - 21.6
     - Not set by area: the spine's own logic (slice stages, sequencer, weight update) placed at 914 um2, 12% of it. The width carries the vertical nets between the slices' pin edges and the strips. Of the three widths tried, 17.28 um left global routing 2 tracks short and 25.92 um none; 21.6 um left 1 to 4.
   * - North strip
     - 6.48
     - The detector registers and the prior skid buffer (about 450 um2) were placed in the upper half of the spine, beside the slices' detector-side pins, so the strip only carries the 164 north pins and their routes.
   * - Core margins
     - 1.728 in x, 2.16 in y
     - Room between the pins on the die edge and the first rows, on the 0.864 and 2.16 grids.

The die is 2 x 107.136 + 21.6 + 2 x 1.728 = 239.328 um wide and 2.16 + 23.76 + 2 x 174.96 + 6.48 + 6.48 + 2.16 = 390.96 um tall (93,567 um2). The slices fill 80% of it, and cells, taps and slices fill 87% of the core.

u_slice0 (upper left) and u_slice1 (lower left) stand in R0 with their pin edges facing the spine, u_slice2 and u_slice3 in MY. The detector pins are on the north edge and the decoder pins on the south edge, each centred on the spine with inputs west of it. The AXI4-Lite pins, cfg_clk and cfg_rst_n enter on the west edge beside the south strip, whose west end holds the register file, and clk (in the middle of the right channel), rst_n, scan_en and the 42 scan pins on the east edge.

The grid has M1 and M2 rails, which rise by via stacks to M7 straps (0.544 um) over the whole die, VDD and VSS alternating every 5.4 um. One strap (VSS) stands on the spine's centre line at x = 119.664 um, so that the pattern is its own mirror image and every copy of the slice, in R0 or MY, meets VDD at 4.536 + 10.8k um and VSS at 9.936 + 10.8k um of its own outline (k = 0 to 9, and 0 to 8 for VSS, whose last strap lies on the slice's edge). Each strap that crosses a slice lands on all M6 supply straps of its net, with a cut pitch of 0.078 um in V6, and M8 and M9 (1.6 um, 21.6 um pitch, cut pitch 0.114 um in V8) carry power over the die. Both nets passed check_power_grid on the placed design.

Scan
----

8,155 flops were swapped to their SDFH twins after the floorplan and stitched after the first global placement: chains 16 to 19 of 2,009 clk flops each, cut in bands from south to north, and chain 20 of 119 cfg_clk flops, each ordered by a nearest-neighbour walk from its scan_in pin. The four reset synchronizer stages stay plain flops and lie on no chain. scan_en reaches 8,206 scan enables (the flops and the 51 clock gates) through a tree of repair buffers with at most 57 loads a net. The chains and their inversion counts go to ``scan_chains.json``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Spine, north, south, channel (um)
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Routing overflow
   * - first floorplan
     - 1f2c3b1
     - 25.92, 10.8, 21.6, 10.8
     - 18,902
     - +36.9
     - 0
     - 0
   * - narrow spine
     - 1f2c3b1
     - 17.28, 6.48, 21.6, 10.8
     - 19,271
     - +41.4
     - 0
     - 2
   * - middle spine
     - 1f2c3b1
     - 21.6, 6.48, 21.6, 10.8
     - 18,759
     - +56.0
     - 0
     - 1
   * - on the 8.64 grid
     - 2bfe5c8
     - 21.6, 6.48, 23.76, 6.48
     - 19,526
     - +61.0
     - 0
     - 4
   * - taller south strip
     - 2bfe5c8
     - 21.6, 6.48, 32.4, 6.48
     - 20,650
     - -19.5
     - -41.7
     - 88
   * - the same, RVT only
     - 2bfe5c8
     - 21.6, 6.48, 23.76, 6.48
     - 19,361
     - +25.6
     - 0
     -
   * - **this run, mirrored M7 straps**
     - 1d6db1e
     - 21.6, 6.48, 23.76, 6.48
     - 19,155
     - +60.3
     - 0
     - 7

Routing overflow is the tracks still short after a trial global route of the placed design (M2 to M7, 25% adjustment), which is no part of the flow. The taller south strip drew the spine's logic south with it and lengthened the upper slices' paths, so the strip stays at 23.76 um. The repair may take LVT cells, and took 743 of them (3.9% of the cells) in this run; without them the same floorplan met timing with 35 ps less.

In this run the global placement ended at an overflow of 0.0997, and the setup repair after it found 12 failing endpoints and left none. Cell area grew from 3,130 um2 after synthesis to 4,012 um2 (594 um2 of it the scan twins, 301 um2 the port and repair buffers). The placed netlist was proved equal to the RTL with the slices as boxes (``make equivalence-top``, exit 0, 6 minutes), and it passed ``make check-floorplan-top``.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Arrival (ps)
     - Slack (ps)
     - Cause
   * - dec_llr_ready (input, 445 ps budget)
     - u_spine.llr_skid_count[3]
     - 769.7
     - +60.3
     - The decoder's ready pops the output skid buffer and updates its count in the same cycle: a buffer, a pop term that drives 15 loads and three AO gates follow the port.
   * - u_core_reset_sync stage 1
     - det_llr_ready (output, 355 ps budget)
     - 443.0
     - +64.0
     - The synchronized reset gates every ready and valid output at once and reaches the north edge from the synchronizer in the middle of the spine.
   * - u_slice1 (clock to scan_out[0] of the slice)
     - scan_out[4]
     - 436.2
     - +70.8
     - The slice's chain output travels from the spine-facing edge to the east pins under the 355 ps budget that the scan ports keep in functional mode.
   * - u_spine.g_slice[2].count_data[0]
     - u_weight_update.count_pair[29]
     - 733.2
     - +83.9
     - The first adder of the four slices' disagreement counts, fed from the slice stages at the south end.
   * - det_prior_ready (input, 355 ps budget)
     - u_spine.prior_skid_count[2]
     - 740.2
     - +89.5
     - The structure of the first path on the prior skid buffer, with the smaller detector budget.

The placer put most of each slice's spine stage (u_spine.g_slice) at the south end, beside the skid buffers, so the long wire of an upper slice lies between its output register and that stage, not between the stage and the south end. Both meet the clock here. The cfg_clk paths have 250 ps or more, and the two reset inputs meet their 300 ps bound by 240 ps. Hold is not repaired before the clock tree, and the clock tree, routing and the slice's own insertion delay are still to come.

Not run
-------

No clock tree, routing or hold repair. A trial of the flow's stock clock tree step on the run before this one gave insertion delays of 358 to 519 ps and 161 ps of skew on clk, well over the 225 ps planned for the top, so the clock tree needs a script of its own; its result is not kept. Flat timing across both levels and the fast corner were not read. The figures rest on the slice's placed (not routed) database and on ideal clocks at both levels.
