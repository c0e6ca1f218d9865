Integration notes
=================

Giessenite-RRC is delivered as one hard block, rrc_top, which contains four placements of the hardened slice rrc_slice. The controller instantiates it once for each actuator. The block's ports, commands and registers are given in Interface and its design in Specification. The chip must provide the clocks, resets, budgets, test access and supply described below.

The physical figures in these notes are read from the layouts, abstracts and chain records of release 1.4 (commit 933ecaf), which were signed off in runs slice_signoff_19 and top_signoff_19, and the routed clock, flat timing and view figures come from run own_checks_19 on the same layouts (run record release_1_4).

Outline and pins
----------------

The block is a rectangle of 239.328 x 390.960 um (93,567.7 um2) with its origin at the lower left corner. Every port group lies on one edge. Signal pins are 0.084 x 0.024 um on M4 and M5, with the long side across the edge, and 0.070 x 0.032 um on M6.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position along the edge (um)
   * - north
     - ``det_llr_*``, ``det_prior_*``
     - 164
     - M5
     - x = 103.644 to 135.708
   * - south
     - ``dec_llr_*``, ``dec_app_*``
     - 628
     - M5
     - x = 54.492 to 175.644
   * - west
     - cfg_clk, cfg_rst_n
     - 2
     - M4
     - y = 3.756, 3.948
   * - west
     - ``axi_*``
     - 106
     - M4
     - y = 4.140 to 24.300
   * - east
     - clk, rst_n, scan_en, scan_in[20:0], scan_out[20:0]
     - 45
     - M4, and M6 for scan_en and the odd-numbered chains
     - y = 201.804 to 206.220 (clk at 204.108)

The supply pins are the block's M9 straps, 11 for VDD and 11 for VSS. Each is 1.6 um wide and runs from y = 2.151 to 388.809 um. The VDD straps are centred at x = 5.716 + 21.6k um and the VSS straps at x = 8.916 + 21.6k um, for k = 0 to 10.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Over the block
   * - M1, M2
     - cell pins, supply rails of the rows, and signal routing on M2
     - closed
   * - M3 to M6
     - signal routing
     - closed
   * - M7
     - signal routing (the highest signal layer), supply straps 0.544 um wide every 10.8 um for each net
     - closed
   * - M8
     - horizontal supply straps, 1.6 um wide every 10.8 um for each net
     - closed
   * - M9
     - vertical supply straps and supply pins
     - closed, supply taken from above

The block's abstract closes M1 to M9 over its whole outline, so the chip routes no wire across the block. Only the layers above M9 are left free, and the supply reaches the M9 straps from there (see Power).

Floorplan inside the block
--------------------------

The four slices, each 107.136 x 174.960 um, stand in two columns on either side of a spine 21.6 um wide, with a channel of 6.48 um between the upper and lower copy of each column. Positions are the lower left corners of the placed outlines.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Position (um)
     - Orientation
   * - u_slice0
     - upper left
     - (1.728, 207.360)
     - R0 (N in the DEF)
   * - u_slice1
     - lower left
     - (1.728, 25.920)
     - R0 (N)
   * - u_slice2
     - upper right
     - (130.464, 207.360)
     - MY (FN)
   * - u_slice3
     - lower right
     - (130.464, 25.920)
     - MY (FN)

The slice's abstract closes M1 to M5 over the slice's whole outline. M6 is closed too, except in ten horizontal bands that are left open for the top's routes across the slices, and M7 and the layers above are open. The top may route signals over a slice on M6 inside the bands and on M7, and runs its supply straps on M7 to M9. The slice itself routes its signals on M2 to M6 and its supply on M1, M2, M5 and M6.

.. list-table::
   :header-rows: 1

   * - M6 bands, in the slice's own frame
     - Measured
   * - count
     - 10
   * - extent
     - y = 0 to 6.84 um, then nine bands of 5.76 um at a pitch of 17.28 um, from 18.36 to 24.12 um up to 156.60 to 162.36 um, each over the full width
   * - open height
     - 58.68 of 174.96 um (33.5%)
   * - open tracks
     - 917 of the 2,734 M6 tracks of the block that cross each slice

The slice has 314 signal pins, all on M4 at its spine-facing edge (x = 107.136 um in its own frame), each 0.084 x 0.024 um. From the bottom of that edge they are ordered as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - y (um)
   * - ``cmb_``
     - 73
     - 3.648 to 29.592
   * - ``app_``
     - 84
     - 29.904 to 59.304
   * - ``seq_``
     - 13
     - 59.760 to 66.216
   * - ``cnt_``
     - 42
     - 66.672 to 82.056
   * - ``wgt_``
     - 21
     - 82.320 to 86.520
   * - clk, rst_n, scan_en
     - 3
     - 87.456, 88.560, 88.992
   * - scan_in, scan_out
     - 8
     - 89.424 to 92.520
   * - ``cap_``
     - 35
     - 96.720 to 130.728
   * - ``pri_``
     - 35
     - 135.168 to 167.496

The slice's supply pins are its M6 straps, ten for each net, 0.288 um wide and 17.28 um apart, centred at y = 10.512 + 17.28k um for VDD and 14.352 + 17.28k um for VSS (k = 0 to 9). They run from x = 0.864 to about 106.3 um and lie in the closed part of M6. The abstract writes each strap as pieces that meet halfway between the top's M7 straps of its net, ten pieces for a VDD strap and nine for a VSS strap. The top's M7 straps must therefore cross the slice at x = 4.536 + 10.8k um (VDD) and 9.936 + 10.8k um (VSS) from the slice's own left edge, which they do in all four placements.

Clocks
------

The block takes two clocks. clk (889 ps, 1.125 GHz) enters on the east edge and cfg_clk (1,778 ps) on the west edge. cfg_clk must be clk divided by two by a synchronous divider outside the block, with each rising edge of cfg_clk on a rising edge of clk, because the block times the two clocks together and has no synchronizer between them. The rising edges of clk and cfg_clk must reach the block pins within 30 ps of each other, in either order, at both corners. The block's constraints count on this skew and no more. The AXI4-Lite master must run on cfg_clk or on a clock of the same phase at the boundary.

The port budgets are counted from the mean clock arrival at the block's registers, not from the clock pin. The chip's clock tree must therefore deliver clk to the pin early by the mean arrival below, so that the block's registers line up with the chip's. The specification's limits are 595 ps of insertion from the block pin and 100 ps of skew. The routed figures of run own_checks_19, from each clock pin of the block, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - clk, mean arrival at its 15,038 registers in the top and the slices
     - 363.7
     - 225.5
   * - clk, latest arrival (insertion)
     - 376.2
     - 240.6
   * - clk, skew over the same registers
     - 27.0
     - 27.0
   * - cfg_clk, mean arrival at its 122 registers
     - 386.5
     - 213.2

The mean arrival at each slice copy's registers lies within 8.3 ps of the mean at the top's own clk registers at both corners (-2.8 to -4.1 ps at SS, -7.1 to -8.3 ps at FF), so one external delay serves every port group whichever level its registers are in (Specification, section 'Clock balance'). The cfg_clk tree lands 22.8 ps after the clk registers' mean at SS and 12.3 ps before it at FF, inside the 38 ps of hold uncertainty that the crossing carries.

Resets
------

rst_n and cfg_rst_n are active low and asynchronous to the block. Each enters a two-stage synchronizer clocked by the domain it resets, whose flops have no asynchronous clear. The block therefore sees a reset, and its end, two to three edges of that clock after the pin changes, and only while that clock runs. Transfers made in the cycles before a reset takes effect are dropped with the rest of the pass or request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Effect when asserted alone
   * - rst_n
     - sequencer, weight update, spine and slices
     - The streams go idle, beats in flight are dropped, slots, weights, prior_valid, combine_open and counts are cleared, and a running command is abandoned. The register file keeps its values.
   * - cfg_rst_n
     - AXI4-Lite slave and register file
     - The AXI4-Lite port stops and drops held requests and responses, and the registers return to their reset values. The core keeps running, and a running command completes.

The full rules are in Interface, section 'Resets'. Each reset must be held low for at least two cycles of its clock with the clock running, which is 1,778 ps for rst_n and 3,556 ps for cfg_rst_n, so that at least one edge samples it cleanly. At power-on both resets must be asserted together, for at least two cfg_clk cycles while both clocks run, because the command toggles are only cleared while both resets are active. The block's outputs are unknown until then.

The AXI4-Lite port accepts transfers within three cfg_clk cycles after cfg_rst_n rises at the pin, whatever rst_n does. The first command can be written once STATUS.core_reset reads 0.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Side
     - Clock
     - External delay, in and out
     - Left to the block
   * - detector
     - ``det_llr_*``, ``det_prior_*``
     - north
     - clk
     - 355 ps
     - 534 ps
   * - decoder
     - ``dec_llr_*``, ``dec_app_*``
     - south
     - clk
     - 445 ps
     - 444 ps
   * - configuration
     - ``axi_*``, cfg_clk, cfg_rst_n
     - west
     - cfg_clk
     - 800 ps
     - 978 ps
   * - scan
     - scan_in, scan_out
     - east
     - clk (chains 0 to 19), cfg_clk (chain 20)
     - 355 ps in func, 4,000 ps in shift
     - 534 ps in func, 6,000 ps in shift

The external delay is the part of the period that the chip's logic may use outside the block. It is counted from the mean clock arrival at the block's registers (see Clocks), not from the clock pin. An input must reach its pin no later than the external delay after that arrival. For an output, the chip's path from the pin to its capturing register, with that register's setup, must fit in the external delay. The block meets its share with 27 ps of setup and 8 ps of hold uncertainty. In shift mode the functional ports keep their functional budgets.

The block's timing assumes that every input, the clock pins included, is driven by a BUFx4_ASAP7_75t_R or a stronger cell, and that every output drives at most 4 fF. rst_n and cfg_rst_n have no budget, because each enters a synchronizer, and the block bounds its own path from each pin to the first synchronizer stage at 300 ps. scan_en is timed as a constant in each mode (0 in func, 1 in shift), and no timing is given for its change between the modes.

Scan
----

The block has 21 scan chains on scan_in[20:0] and scan_out[20:0]. Chains 0 to 15 are the slices' chains, four per slice, brought out unchanged, and chains 16 to 20 belong to the top, as numbered in Interface, section 'Block ports'. Shift runs at 100 MHz on both clocks with scan_en at 1, which also opens all clock gates. scan_en must be 0 in functional mode. The four slices have identical chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Registers of
     - Clock
     - Stages
   * - 4s and 4s + 2 (s = 0 to 3)
     - slice u_slice\ *s*
     - clk
     - 437 each
   * - 4s + 1 and 4s + 3
     - slice u_slice\ *s*
     - clk
     - 438 each
   * - 16 to 19
     - top
     - clk
     - 2,009 each
   * - 20
     - top
     - cfg_clk
     - 120

The lengths are counted from the chain records of the signed-off layouts, 15,156 scan flops in all. The longest chains set a load or unload at 2,009 shift cycles. ASAP7's scan flops have only an inverted output, so each stage inverts the data it passes on. The slice's chain record counts one inversion per stage, and the inverters that the flow adds on a chain's wires, inside the slices and between the slices and the block pins, come in pairs. The top's chains are ordered again along the clock tree once it is built (Specification, section 'Modes and scan'), so the routed netlist's order differs from the placed netlist's, and their record counts the inverters on the wires too. A chain of odd length therefore returns the complement of what was shifted in. The pattern generator must still take the order and polarity of each chain from the delivered netlist. The reset synchronizers and the macros are not in any chain. The spare flip-flops of both levels (Spare cells) are on no chain. Shift through all 21 chains of the routed netlists passed in run own_checks_17.

Power
-----

The block's grid runs M1 and M2 rails in the top's rows, M7 straps down to the rows and to the slices' M6 supply pins, and M8 and M9 straps over the whole die (see Outline and pins). The chip must feed VDD and VSS from bumps onto the M9 straps over the whole block, because the block's static IR analysis takes its supply there. The analysis of top_signoff_16 assumes the following bump array, and a sparser feed is not covered by it.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Strap centre x (um)
     - Feed points y (um)
   * - VDD
     - 54, in 6 columns and 9 rows
     - 5.716 + 43.2i, i = 0 to 5
     - 15.6 + 43.2j to 27.6 + 43.2j, j = 0 to 8
   * - VSS
     - 40, in 5 columns and 8 rows
     - 30.516 + 43.2i, i = 0 to 4
     - 37.2 + 43.2j to 49.2 + 43.2j, j = 0 to 7

Each net has a bump every 43.2 um in x and y, on every other M9 strap of its own, and the VSS bumps sit between the VDD bumps in both directions. A bump is a 16 um pad, which the analysis feeds at four points 4 um apart along the strap under it.

The specification's limit of 3% per rail (18.9 mV at 0.63 V) covers the drop from the M9 grid to the cells, shared as 0.75% inside the slices and 2.25% in the top, because the drops of the two levels add. Any drop in the bumps, the package or chip metal above M9 is outside this budget. The slice's analysis feeds it where the top's M7 straps cross its M6 pins, and in the top's analysis each slice draws the power of its own run. Both count 2 mW for each SRAM macro, 24 mW a slice and 96 mW for the block's 48 macros (estimate).

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (slice_signoff_16)
     - Top (top_signoff_16)
     - Both levels
     - Limit
   * - Static drop, VDD
     - 0.55%
     - 1.17%
     - 1.72%
     - 0.75%, 2.25%, 3%
   * - Static drop, VSS
     - 0.52%
     - 1.40%
     - 1.92%
     - 0.75%, 2.25%, 3%
   * - Power on test=workload, TT
     - 64.73 mW
     - 265.04 mW, the four slices included
     -
     -

Spare cells
-----------

Both levels hold spare cells for a metal-only change, in clusters of 16 cells (two INVx1, INVx4, BUFx2, BUFx4, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO21x1, XOR2x2, HB1xp67, two SDFHx1, TIELOx1 and TIEHIx1, all RVT). Each slice holds 12 clusters (192 cells) and the top 28 (448 cells), so the block holds 1,216 spare cells beside its function cells. The top's clusters lie in the spine and the north and south strips, none in the channels between the slices. Specification, section 'Spare cells', gives the mix and the rules.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - names
     - spare_<cluster>_<n>, tie net spare_<cluster>_tie
   * - inputs
     - all on the cluster's tie net, driven by its TIELOx1 (spare_<cluster>_14)
   * - outputs
     - open
   * - flip-flops
     - clock, data and scan pins tied low, on no scan chain and off the clock tree
   * - placement
     - FIXED, every logic cell within 30 um of a full cluster (the top's channel cells apart)
   * - marks
     - do-not-touch on every spare except the flip-flops, and on the tie nets

The spare list of each level (rrc_slice_spares.csv, rrc_top_spares.csv) gives every spare's instance, cell, place in um, orientation and cluster. A place in the slice list is in the slice's own frame, and the four placements of the table above carry it. The chip's own optimization must leave the spares as they are, and its checks will find unread outputs and tied inputs on them, which is their intended state.

A metal-only change keeps the base layers. It may change M1 to M6 and V1 to V5 inside the slice, which then changes all four placements, and M1 to M7 and V1 to V6 in the top, while the supply grids, the pins and the abstracts stay. A spare takes its inputs off the tie net, a spare flip-flop takes its clock from the nearest leaf net of the register tree, and the change is proved by equivalence with the resynthesized RTL and by a frozen check of the base layers against the released layout.

Hand-off views
--------------

``make handoff`` gathers the views below in build/handoff, one folder for each level and one for the flat timing reports. It is run after ``make signoff``, whose extraction and flat timing reports it takes, and writes MANIFEST.rst beside them. The manifest lists every file with its size, SHA-256, make target and origin, and names the commit and the sign-off verdict of each level. It fails when a listed file is missing or an unlisted one is present.

.. list-table::
   :header-rows: 1

   * - View
     - rrc_slice
     - rrc_top
   * - layout
     - rrc_slice.gds, rrc_slice.def
     - rrc_top.gds, with the four slice placements merged, and rrc_top.def
   * - abstract
     - rrc_slice.lef, with its pins on the spine-facing edge, M6 open in the bands and its supply pins cut at the top's M7 straps
     - rrc_top.lef, with M1 to M9 closed and its supply pins on M9
   * - timing views
     - rrc_slice_slow.lib, rrc_slice_typical.lib, rrc_slice_fast.lib
     - rrc_top_slow.lib, rrc_top_typical.lib, rrc_top_fast.lib
   * - clock insertion
     - rrc_slice_clock.txt, the mean, earliest and latest register arrival from the clock pin at SS and FF, for pin slews of 20 and 40 ps
     -
   * - netlist
     - rrc_slice.v, routed, with the scan chains stitched
     - rrc_top.v, routed, with the scan chains stitched
   * - parasitics
     - rrc_slice_SS.spef, rrc_slice_TT.spef, rrc_slice_FF.spef
     - rrc_top_SS.spef, rrc_top_TT.spef, rrc_top_FF.spef
   * - constraints
     - rrc_slice.func.sdc (the budget set), rrc_slice.shift.sdc
     - rrc_top.func.sdc, rrc_top.shift.sdc
   * - pin order
     - pin_order.txt, order and positions of the slice pins
     -
   * - spare cells
     - rrc_slice_spares.csv
     - rrc_top_spares.csv

The parasitics come from the sign-off extraction, which writes one extraction under each corner's name, so the three files of a level are identical.

The folder flat_timing holds the reports of flat timing, which times both levels together on the routed netlists and the sign-off extraction of each.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
     - Corners
   * - func_<corner>.rpt, shift_<corner>.rpt
     - setup and hold in the functional and the shift mode
     - slow (SS), typical (TT), fast (FF)
   * - budgets_<corner>.rpt
     - slice port budgets against flat timing
     - slow (SS), fast (FF)
   * - clock_<corner>.rpt
     - clock insertion and skew
     - slow (SS), fast (FF)

Reuse of the slice
------------------

Budget set
~~~~~~~~~~

The slice is hardened once, and one set of port budgets in its functional constraints holds in all four placements ('Slice port budgets'). Each budget is counted from the mean clock arrival at the registers of the copy. The -max of an input is the latest arrival of its data at the slice pin, and the -max of an output the time that the top still needs after the pin. The -min of each is the earliest such time.

.. list-table::
   :header-rows: 1

   * - Group
     - Direction
     - -max (ps)
     - -min (ps)
   * - ``seq_``, app_data
     - in
     - 533.4
     - 0
   * - ``cap_``, pri_req, pri_zero, pri_addr, pri_phase
     - in
     - 533.4
     - 0
   * - ``wgt_``, rst_n, scan_en, scan_in
     - in
     - 533.4
     - 0
   * - pri_valid, pri_data, cnt_count, scan_out
     - out
     - 533.4
     - 0
   * - ``cmb_``
     - out
     - 580
     - -35

In shift mode every port has 6,000 ps of the 10 ns period. A context other than rrc_top can use the set, the views and the layout of the slice unchanged only if it meets every item below.

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
     - In rrc_top
   * - placement
     - R0 or MY, with the slice pins on the context's M4 tracks and the lower edge on the 8.64 um grid of the slice's rows
     - as in Floorplan inside the block
   * - supply
     - M7 straps crossing the slice's M6 pins at x = 4.536 + 10.8k um (VDD) and 9.936 + 10.8k um (VSS) from its own left edge, and a drop of at most 0.75% inside the slice
     - 0.55% VDD, 0.52% VSS (slice_signoff_19)
   * - clock edge
     - at most 60 ps at the slice's clk pin at SS
     - 33.2 to 34.3 ps at SS, 25.9 to 27.6 ps at FF (own_checks_19)
   * - drive and load
     - inputs driven by a BUFx4_ASAP7_75t_R or a stronger cell, outputs loaded with at most 4 fF
     - not measured
   * - port timing
     - in each copy and group, a need no larger than the -max at SS and an allow no smaller than the -min at FF, from flat timing of the functional mode ('Slice port budgets', section 'Method')
     - largest need 505.7 ps (``app_`` of u_slice0, -max 533.4), smallest allow -22.6 ps (``cmb_`` of u_slice3, -min -35, at SS), in run own_checks_19
   * - margins
     - 27 ps of setup and 8 ps of hold uncertainty, 5% derate on the cells and 10% on the SRAMs
     - the same in the top's constraints
   * - protocol
     - the request rules of Interface, section 'Slice ports'
     - by the design of the top's sequencer and spine

In the released layout the ``cmb_`` budgets are covered by 86.6 ps (-max, a need of 493.4 ps in u_slice2) and by 12.4 ps (-min, an allow of -22.6 ps in u_slice3 at SS). Every other group keeps at least 27.7 ps of its -max (``app_`` of u_slice0, 505.7 ps) and needs no -min below 12.5 ps (``cnt_`` outputs of u_slice1, at FF). The budget record's rule of 10 ps holds in every group and copy (run record release_1_4, section 'Budget coverage'), with the help of the top's budget stage after routing, which padded 16 paths from the ``cnt_`` outputs of u_slice1 and the ``cmb_`` outputs of u_slice1 and u_slice3 that the first build of release 1.4 covered by 5.3 to 10.5 ps.

Timing model
~~~~~~~~~~~~

The slice's timing views model it at its pins, so that the top can be timed without the slice's netlist. Each corner's view (slow at SS, typical at TT, fast at FF) is written from the routed database, the extraction that sign-off makes of it and the functional constraints with propagated clocks, in a router session of its own, so that no setting of one corner carries into the next. The constraints are read without their driving cells, so that each input is modelled over the transition that the context delivers, and without the load on the clock port, which stands for the top's wire and would otherwise be added to the slice's own clock pin. scan_en is left free in these sessions rather than held at 0. The block's own views are written per corner in the same way, without driving cells, on the slice's view of the same corner, but with scan_en held at 0. Both sets are compared with flat timing below.

The views have these limits:

- They are written from the functional constraints only. The block's shift-mode timing reads the same views, which agreed with flat timing there as closely as in the functional mode.
- One extraction of the routed slice annotates all three corners.
- The SRAM has a typical model only, which every corner's view uses with its 10% derate.
- They hold only in a context that meets the budget set above.

Flat timing across both levels, with the netlists and extractions of both, remains the reference, and it passed with +32.8 ps of setup and +5.3 ps of hold in run own_checks_19. An input delay refers to the clock pin of the register nearest the mean arrival over the registers of both levels, and since the slices are balanced to the top's own registers that register lies within a few ps of the one that the top's flow and sign-off take (run record flat_hold_01). The views are timed on the same extraction as sign-off's. On the router's own extraction, which gives the slice's nets about 6% more capacitance, they had been up to 5.5 ps optimistic on output hold (run Slice timing views against flat timing).

Two of the project's own checks compare the views with flat timing, in both modes at SS, TT and FF, and fail where a view is more than 5 ps optimistic in any port group. ``make model-timing`` times the slice's views through the same slice pins as flat timing, for every port group in each of the four placements. ``make model-timing-top`` times the block's views in a wrapper that holds one instance of the view, with each pin tied to a port of the block's name, against both levels timed flat, for every port group of the block. Both analyses of the block read its constraints with each port budget counted from the same fixed times, the clock arrivals at the reference register that the flat analysis picks (late for input setup and output hold, early for the others). The view has no clock path outside its pins, so the flat analysis leaves out the common path credit between that register and the port's own (see below). The table gives the largest difference of each view and corner, view minus flat slack over all port groups, and the group that gave it. A positive difference means that the view is optimistic.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - rrc_slice_slow
     - SS
     - +0.8, ``pri_`` inputs of u_slice1
     - +1.7, ``scan_`` outputs of u_slice2
   * - rrc_slice_typical
     - TT
     - +1.1, ``scan_`` outputs of u_slice2
     - +1.5, ``cmb_`` outputs of u_slice1
   * - rrc_slice_fast
     - FF
     - +2.4, ``scan_`` outputs of u_slice2
     - +1.0, ``cmb_`` outputs of u_slice3
   * - rrc_top_slow
     - SS
     - +0.9, ``scan_`` inputs
     - +0.7, ``scan_`` outputs
   * - rrc_top_typical
     - TT
     - +0.9, ``scan_`` inputs
     - +1.0, ``scan_`` outputs
   * - rrc_top_fast
     - FF
     - +1.4, ``scan_`` outputs
     - +0.6, ``scan_`` outputs

The figures are those of the functional mode in own_checks_19, on the layouts, sign-off extractions and views of release 1.4. Shift mode gave the same, except the block's fast view at +0.8 ps of setup on the ``scan_`` inputs. In release 1.3 the largest were +2.0 ps for the slice and +0.8 ps for the block (own_checks_16).

The slice's view gives the top's clock net the slice's clock pin as one lumped load, so the clock reaches the view's pin about 1 to 2 ps later than the slice's first clock buffer flat. Inputs therefore read slightly optimistic for setup, outputs slightly optimistic for hold. Single pins can differ more than the worst path of their group. In own_checks_19 the slice's view was at most 2.6 ps optimistic on a single pin, the hold of u_slice0/cmb_data[15] at SS. A context that reuses the views should keep at least 4 ps of setup and hold margin on the slice's outputs, or time flat.

The block's view gives each input pin the whole capacitance of its net as one lumped load. The driver that the block's constraints assume (BUFx4_ASAP7_75t_R) is slower into that load than into the resistive net flat, so a long net from a pin to its first cell reads optimistic for hold and pessimistic for setup. The ``det_llr_`` and scan_in port cells, which stood 46 to 144 um and 50 to 110 um from their pins and made single scan_in pins up to 9.1 ps optimistic on hold in release 1.3, are placed at their pins (Specification, section 'Floorplan'). In own_checks_19 no pin of the block's view was more than 2.2 ps optimistic (the setup of scan_out[10] at FF), and no scan_in pin was among the ten largest.

With the block's own constraints the flat analysis credits the clock path that an output's register shares with the reference register, 13.2 to 41.6 ps at SS and 8.2 to 24.2 ps at FF over the output groups (run view_timing_r12_crpr). The view cannot carry that credit, so its outputs read pessimistic by as much against the block's own sign-off figures. Inputs get no such credit in either analysis.

rst_n and cfg_rst_n are listed in the check and not judged. The block bounds each to its first synchronizer stage at 300 ps with the clock latency ignored (see Ports and budgets), while a view can give that path only against its clock pin, which makes it read 162 to 319 ps optimistic. Their only check is the block's own sign-off and flat timing, and the chip must not time them through the view.

Firmware sequence
-----------------

Firmware runs the block by writing COMMAND (0x004) and polling STATUS (0x008). After each COMMAND write it checks the write response. OKAY means the command was accepted, and firmware then reads STATUS until busy is 0. SLVERR means the command was refused and had no effect, for the reasons listed in Interface, section 'Commands'. STATUS must be read only after the write response, because a read taken at the same edge as the write can still show busy at 0. A combine or extrinsic pass takes at least 768 clk cycles (0.68 us) and a capture at least 2,304 (2.05 us). The upper bounds that a time-out can rest on are in Interface, section 'Commands'.

INIT_WEIGHT (default 32) and UPDATE (default slope 16, floor 4) are written before a sector if they differ from their defaults. Their values are latched with each command. One retry runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - COMMAND value
     - Streams
     - Result
   * - 1
     - NEW_SECTOR
     - 0x001
     - none
     - all slots invalid, prior_valid and combine_open 0
   * - 2
     - CAPTURE into slot 0
     - 0x002
     - 2,304 det_llr beats in, 2,304 det_prior beats of zero out
     - slot 0 valid with the initial weight
   * - 3
     - COMBINE
     - 0x003
     - 768 dec_llr beats to the decoder
     - combine_open 1
   * - 4
     - EXTRINSIC
     - 0x004
     - 768 dec_app beats from the decoder
     - COUNT0 to COUNT2 set, prior_valid 1, combine_open 0
   * - 5
     - UPDATE
     - 0x005
     - none
     - WEIGHT0 to WEIGHT2 set from the counts
   * - 6
     - CAPTURE into slot 1
     - 0x012
     - 2,304 det_llr beats in, the stored extrinsics out as priors
     - slot 1 valid with the initial weight

Steps 3 to 6 then repeat, each CAPTURE naming its slot in bits 5:4 (0x022 for slot 2), until the decoder succeeds or the retry limit is reached. Once three slots are valid, a new read replaces the oldest slot, and a re-detection pass replaces the slot of the read that was re-detected. If the decoder succeeds after step 3, the next sector starts with NEW_SECTOR. CAPTURE, UPDATE and WRITE_WEIGHT are refused after a COMBINE until EXTRINSIC completes or NEW_SECTOR is written. WRITE_WEIGHT (op 6) can set the weight of a valid slot in place of UPDATE.

A capture completes only when the detector has sent all its LLR beats and taken all the prior beats, the zero priors of the first read included. The detector and the decoder may offer beats before their command starts, and the beats wait until it runs.
