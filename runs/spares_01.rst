Spare cells at both levels
==========================

Both levels now carry clusters of spare cells for a metal-only change, placed by flow/scripts/spares.tcl as the first hook of the repair step after global placement, with the plan of Specification, section 'Spare cells'. This record covers the stage's first builds, what sign-off and the own checks made of the spares, and a flat hold miss that the first full build showed at the top's clk inputs. The release that followed is recorded in release_1_2.

Cluster sites
-------------

The first version of the stage placed each next cluster at the logic cell farthest from every cluster so far. On the slice's global placement it needed 15 clusters (240 cells, 2.6%) to reach every logic cell within 28 um, and four of them went into the pin channel of the first macro column, which the placer had spread buffers into and which is nearly empty after routing. The stage now counts the logic cells in bins of 2 um and puts each cluster where it reaches the most cells that no cluster reaches yet. Only once all are reached does a further cluster go to the farthest cell. The table gives both on the same databases, the global placements of release 1.1 (trial runs on a copy, spares_trial_01).

.. list-table::
   :header-rows: 1

   * - Level, reach at placement
     - Farthest cell first
     - Most cells first
     - Farthest cell on release 1.1's routed layout
   * - rrc_slice, 28 um
     - 15 clusters, 26.1 um
     - 12 clusters, 26.8 um
     - 26.9 um (most cells first)
   * - rrc_top, 25 um, at least 28 clusters
     - 28 clusters, 21.5 um
     - 28 clusters, 18.0 um
     - 22.4 um (most cells first)

The top's stage keeps the clusters out of the channel between the stacked slices and out of the strips between a slice and the core edge (FLW-0945 names the four slices it found). Global placement spreads 440 to 460 logic cells into that keep-out, and 52 to 54 remain there after routing, mostly port buffers and repeaters at the east end of the channel, up to 115 um from the spine. They are reported apart and are not held to the reach.

First builds
------------

The first full build with the stage (slice_build_14, top_build_14, from the layout scripts of commit caef68c) placed 12 clusters in the slice and 28 in the top:

.. code-block:: text

   [INFO FLW-0944] 12 spare clusters of 16 cells, farthest logic cell 26.8 um from a cluster, 0 logic cells in the keep-out
   [INFO FLW-0944] 28 spare clusters of 16 cells, farthest logic cell 18.9 um from a cluster, 442 logic cells in the keep-out
   [WARNING RSZ-9918] 28 constant output(s), such as spare_00_14/L, hold too many pins or too much wire and were left so.

The repair warns once for each tie net, which is marked do-not-touch and drives the 31 inputs of its cluster, and leaves it whole. Every spare survived to the routed layout, and both levels routed with no violation. Sign-off passed at both levels (slice_signoff_14: setup +33.0 ps, hold +10.2 ps; top_signoff_14: setup +34.6 ps, hold +13.2 ps). It needed no entry for the spares and reported none of them: its structure check reads the synthesized netlist, its electrical check found no limit broken (neither Liberty nor the constraints limit fanout), and equivalence and the rtl check compare the registers of the RTL, which the spare flip-flops are not. make check-spares passed on both routed layouts, and check-spares-bad failed as it must on each of its five bad copies:

.. code-block:: text

   open_input.def, SPARES FAIL: inputs not tied: SPARES BAD CASE PASS
   removed_cluster.def, SPARES FAIL: too few clusters; cluster 01 missing; cluster contents; tie nets; logic cells beyond the reach: SPARES BAD CASE PASS
   output_drives.def, SPARES FAIL: outputs not open: SPARES BAD CASE PASS
   clock_net.def, SPARES FAIL: inputs not tied; spares on the clock tree: SPARES BAD CASE PASS
   scan_chain.json, SPARES FAIL: spares on scan chains: SPARES BAD CASE PASS

Two own checks counted the spare flip-flops with the function's. The scan shift check failed on the slice ("1774 scan flops, the chains hold 1750 (24 off every chain: spare_00_12 ...)"), and the slice's clock latency check read the tied clock pins as an arrival of minus infinity ("registers -inf to 263.9 ps"), which it took for a real arrival. Both now leave out the flip-flops that the spare plan names and count them apart, and the latency check takes an infinite arrival for no arrival. The threshold-share check counts the spares apart too.

Flat hold at the top's clk inputs
---------------------------------

Flat timing of the first build failed hold at FF by 0.7 ps on one path, in both modes (own_checks_10):

.. code-block:: text

   Startpoint: dec_app_data[0] (input port clocked by clk)
   Endpoint: u_spine.g_app_entry[0].entry_data[0]$_DFF_P_
                195.0  195.0   clock network delay (propagated)
                  0.0  195.0 v input external delay
   ...
                        -0.7   slack (VIOLATED)

The input's -min of 0 counts from the register nearest the mean clock arrival (flat_hold_01). At FF the flat session's mean was 212.2 ps over 15,086 sinks, against 225.7 ps over the top's 8,038 registers, because the slices' 7,000 registers arrived at 196.9 ps on average. The top's own flow sees only its own registers, so the clk inputs have a reference 13.5 ps later there than in flat timing. The hold repair after the tree keeps 20 ps in hand on every path for this, and the routed clk inputs had used it up. The top now repairs its clk inputs (detector, decoder and scan chains 0 to 19) for 15 ps more hold than the rest (INPUT_HOLD_LEAD). The trials below rebuilt the top from the tree on, and their flat timing was read with the router's parasitics, which gave +3.6 ps on the first build where sign-off's gave -0.7 ps.

.. list-table::
   :header-rows: 1

   * - Top from the tree on
     - Hold buffers (HB) in the routed netlist
     - Flat hold, FF, router's parasitics
     - Flat setup, SS
   * - first build (hold margin 20 ps)
     - 2,922
     - +3.6 ps
     - +26.9 ps
   * - hold margin 30 ps on every path (input_hold_trial_01)
     - 9,262
     - +9.5 ps
     - +26.9 ps
   * - 15 ps more on the clk inputs (input_hold_trial_02)
     - 3,319
     - +10.3 ps
     - +7.4 ps
   * - the same, and the balance at 193 ps (input_hold_trial_03)
     - 3,065
     - +10.3 ps
     - +26.9 ps

The flat setup of +7.4 ps in the second trial lies on a path between two of the top's registers (u_registers.command_op[0] to u_sequencer.settle[0]), which the extra input hold does not touch.

A first clean build with this change (make_signoff_09, commit cd171a1) passed every check of both levels but the top's record check (cell area +2.4% and wire length +2.4% against release 1.1), and every own check but the slice views against flat timing, which found the view optimistic by 5.9 ps on u_slice3/scan_out[2] at FF (own limit 5 ps). Flat hold was +10.3 ps with sign-off's parasitics. Its clock tree report showed why the slices pull the mean so far: the slices' registers came 27 ps before the top's at SS (skew 56.5 ps, against 31.7 ps in release 1.1).

.. code-block:: text

   insertion top      registers   353.7 to   382.3 ps, mean   370.4,  8038 pins
   insertion u_slice0 registers   327.7 to   360.7 ps, mean   344.4,  1750 pins
   u_slice0 clock pin: top share 150.5 ps, slew 32.8 ps, inside 114.5 to 210.2 ps, limit 350 ps

The top balances its slice branch to the slice's mean insertion delay in place, SLICE_CLOCK_INSERTION, which stood at release 1.1's 210 ps. The rebuilt slice takes 343.4 - 150.0 = 193.4 ps from its pin to its registers, 17 ps less, because its tree was built again on the new placement. With the setting at 193 ps the balance adds one delay buffer to each pair of slices (input_hold_trial_03), which overshoots by 12 to 15 ps, since one buffer is the step. On sign-off's parasitics of that build (top_record_13a, a record run that failed the levels check, because it was pointed at the sign-off report of an identical slice in another build folder, and whose figures were not kept) the skew at SS is 39.3 ps, flat timing gives +26.9 ps setup and +10.3 ps hold, the views are optimistic by 1.7 ps at most, and the top has 3,065 hold buffers.

Not checked
-----------

- The stage's trials (spares_trial_01) ran on copies of release 1.1's global placements, not on a new one.
- Flat timing in the hold trials used the router's parasitics, not sign-off's.
- No metal-only change has been made with the spares yet, so their use is planned, not shown.
