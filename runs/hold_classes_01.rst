Hold cells of the top by path class
===================================

The routed top of release 1.2 holds 3,037 HB cells outside the spare clusters: 2,309 hold buffers that the repair after the clock tree inserted (``hold*``), 555 port buffers (``input*``, ``output*``) and 173 ``rebuffer*`` cells. The 3,065 hold buffers that run record spares_01 and the release give for this layout count the 28 spare HB1xp67 cells as well. This record sorts every one of the 3,037 by the class of path it serves, times each class at FF with the cells in and taken out again, and compares the worst hold path of each class on the router's parasitics, the flow's own extraction, sign-off's extraction and flat timing.

Runs
----

All runs read the release 1.2 build as made by make_signoff_10 (the top's ``6_final.odb``, ``3_place.odb`` and ``6_final.spef``, the slice's fast view, and the sign-off runs top_signoff_15 and slice_signoff_15). The flow settings of that build are a hold margin of 20 ps and an input lead of 15 ps, which differ from the current ``cts.mk``, so both were given on the command line. The constraints and the router's layer and wire settings are those of release 1.2.

- hold_classes_r12: ``make hold-classes HOLD_MARGIN=20 HOLD_INPUT_LEAD=15`` with BUILD_DIR at the release build. Its sessions, each in the router with 4 threads:

  - ``cells``: the routed database at FF (fast libraries, slice by its fast view), global route and its estimate, ``rrc_top.func.sdc`` read with scan_en free and the clk inputs 15 ps earlier, as the repair read it. Each cell is classed by the worst hold path through its input.
  - ``time``, for func and shift, once with the cells in and once with them taken out. A ``hold*`` cell has its loads moved to its input net and is deleted. A cell that was an HB cell already in ``3_place.odb`` keeps its place and takes back the drive it had there (30 cells), and the threshold flavour that setup repair gave it. A port buffer or rebuffer that was HB1xp67 before the tree stays (665 cells), as do the 33 rebuffers made after it. Parasitics are then estimated on a fresh global route, as the repair did. Each class is timed over the starts, slice pins and ends of its own cells, and each slice port group through all its pins.

- hold_readings_r12: ``make hold-readings`` after it. The worst hold path of each class on sign-off's extraction of the top (``FF.spef``, slices as their fast views) is timed again on the router's global-route estimate, on the flow's ``6_final.spef`` and flat across both levels (both sign-off netlists and extractions, as in ``make flat-timing``), in both modes.
- hold_classes_bad: the report step on a copy of hold_classes_r12's listing with ``hold5646`` taken out, and ``make hold-classes`` on a database that does not exist. Both failed as they must:

  .. code-block:: text

     HOLD CLASSES FAIL: the database holds 3037 hold cells and the listing 3036
     HOLD CLASSES FAIL: /var/cache/giessenite/h_hold/none.odb is missing

The two modes gave the same figures to 0.1 ps in every class. The router times the SI pins in func mode as well, since it does not cut the scan flops' conditional checks on scan_en, and hold does not depend on the period. The tables give func.

Classes
-------

Slacks are at FF against the constraints as written, on the global-route estimate (hold_classes_r12). The repair aimed at 20 ps on every path and 35 ps on the clk inputs. "Removed" counts the cells taken out for the figure before repair. Arrivals are those of the worst path before repair: the launch clock pin early, the capture clock pin late. A port's clock pin is the reference of its budget, ``u_spine.g_prior_skid[6].entry_data[62]`` at 233.1 ps for clk and ``u_registers.axi_rdata[10]`` at 172.0 ps for cfg_clk.

.. list-table::
   :header-rows: 1

   * - Class, group
     - Cells
     - Removed
     - Before (ps)
     - After (ps)
     - Endpoints, below 0, below aim
     - Launch, capture (ps)
   * - clk input, decoder
     - 875
     - 596
     - -39.2
     - +26.0
     - 473, 457, 470
     - 233.1, 274.1
   * - clk input, detector
     - 195
     - 146
     - -43.9
     - +40.6
     - 63, 40, 47
     - 233.1, 294.2
   * - clk input, scan_in 0 to 19
     - 10
     - 3
     - +17.7
     - +46.8
     - 6, 0, 1
     - 233.1, 263.2
   * - clk input, scan_en
     - 13
     - 0
     - not timed
     - not timed
     - constant in both modes
     -
   * - clk output, decoder
     - 143
     - 20
     - +26.0
     - +32.7
     - 123, 0, 0
     - 216.0, 267.9
   * - clk output, detector
     - 41
     - 0
     - +76.1
     - +67.2
     - 41, 0, 0
     - 261.1, 267.9
   * - slice output, ``pri_`` of u_slice0, 1, 2, 3
     - 79, 61, 65, 66
     - all
     - -27.0, -10.1, -26.7, -13.4
     - +47.5, +61.9, +43.4, +63.5
     - 23, 20, 20 in u_slice0
     - 103.2 at u_slice0/clk (view: registers 170.8 to 225.7), 295.4
   * - slice output, ``cnt_`` of u_slice1, 3
     - 166, 159
     - all
     - -12.5, -10.9
     - +69.9, +63.8
     - 42, 42, 42 each
     - 107.2 at u_slice1/clk (view: 174.8 to 229.7), 281.5
   * - slice output, ``cnt_`` of u_slice0, 2
     - 0, 0
     - 0
     - +45.4, +66.6
     - +45.0, +66.2
     - 42, 0, 0 each
     -
   * - slice output, ``cmb_`` of u_slice0, 1, 2, 3
     - 2, 29, 0, 64
     - 2, 15, 0, 56
     - +39.7, +26.0, +70.7, +23.7
     - +61.9, +34.0, +70.2, +33.1
     - 75, 0, 0 each
     - 106.8 at u_slice3/clk (view: 174.3 to 229.2), 259.6
   * - slice output, ``scan_`` of all four
     - 0, 0, 0, 1
     - 0
     - +56.7 at least
     - +54.1 at least
     - 4, 0, 0 each
     -
   * - slice input, every group of all four
     - 0
     - 0
     - +95.9 at least
     - +96.9 at least
     - none below 60
     - 213.9, 123.3 at u_slice3/clk
   * - shift, clk chains
     - 687
     - 647
     - -18.7
     - +20.8
     - 656, 26, 485
     - 221.1, 283.8
   * - shift, cfg_clk chain
     - 9
     - 9
     - +15.3
     - +29.3
     - 8, 0, 7
     - 170.4, 196.9
   * - top register, clk
     - 146
     - 76
     - +13.1
     - +27.2
     - 141, 0, 22
     - 228.8, 281.2
   * - cfg_clk to clk
     - 112
     - 112
     - -65.9
     - +35.9
     - 37, 37, 37
     - 178.9, 255.4
   * - clk to cfg_clk
     - 4
     - 0
     - +97.1
     - +98.6
     - 4, 0, 0
     - 221.7, 204.7
   * - cfg_clk, AXI4-Lite inputs
     - 65
     - 31
     - -11.9
     - +22.0
     - 30, 22, 29
     - 172.0, 196.2
   * - cfg_clk, AXI4-Lite outputs, registers, scan_in[20]
     - 41, 1, 2
     - 0
     - +58.4, +137.1, +93.5
     - +58.6, +138.8, +93.4
     - none below 20
     -
   * - no hold check (``input487``, the rst_n buffer, on a hold false path)
     - 1
     - 0
     -
     -
     -
     -

The cells add up to 3,037 with each counted once. Of the 2,309 that were removed, 669 serve slice outputs, 745 the clk inputs, 656 the shift paths, 143 the cfg_clk paths and 96 the top's other paths. Each of the 48 port groups of the four slices is timed through all its pins, whether or not it has cells, but the ``scan_`` inputs of the slices have no path of their own (every path to them starts at a scan_in port and is counted there) and their scan_en is constant. "view" is the slice's clk pin plus the fast view's min_clock_tree_path and max_clock_tree_path at that pin's slew. Its low end is the earliest SRAM clock pin, and flat timing puts the slices' registers between 208 and 234 ps (own_checks_11).

Most port buffers and rebuffers predate the hold repair. Port buffering at global placement chose HB1xp67 for 553 of the 555 port buffers, and 124 of the 173 rebuffers were HB1xp67 in the placed database before the tree.

Which classes are real
----------------------

The clk inputs, the cfg_clk to clk crossing, the AXI4-Lite inputs and the top's clk scan chains fail hold before repair on every reading. The clk inputs are set by the budget contract: an input may change at the early arrival of the register nearest the mean, and the capturing registers of the decoder and detector groups arrive 40 to 60 ps later with the 8 ps of uncertainty on top. The crossing from cfg_clk fails by 65.9 ps because the cfg_clk tree, balanced at SS, reaches its registers 47 ps before the clk registers' mean at FF (181.1 against 228.1 ps in own_checks_11), and the crossing carries 38 ps of hold uncertainty. The shift paths fail by up to 18.7 ps on the top's own skew between a scan flop and the next. The crossing, the AXI4-Lite inputs and the shift paths read within 2 ps between the router's estimate and sign-off's extraction, and the clk inputs within 6 to 16 ps, which is less than they fail by, so their cells are needed on the layout as built.

The slice outputs come from the balance and from the router's estimate. At FF the slices' registers arrive 18 ps before the top's, so each ``pri_`` and ``cnt_`` path launches 18 ps early against a spine register. On the estimate that the repair saw, the top's register tree also comes late, by 45 ps at ``u_spine.g_slice[0].prior_data[13]``, while the slice branch reads within 2 ps of sign-off. On sign-off's parasitics the same worst paths, after repair, have 73.6 to 96.4 ps, 25 to 43 ps more than the estimate gives them. Without the cells, ``pri_`` of u_slice0 and u_slice2 would read about +16 and +4 ps on sign-off's parasitics and ``cnt_`` of u_slice3 about 0 ps (the figure before repair plus the class's difference between the readings after it, which lies in the clock). A balanced slice would add some 18 ps to each, and only ``cnt_`` of u_slice3 would then stay under the 20 ps margin, by about 2 ps. The 669 slice-output cells are therefore padding for the router's register tree and for the balance error, and not for a real miss.

The top's register-to-register paths (+13.1 ps), the scan inputs (+17.7 ps against an aim of 35 ps), the cfg_clk chain (+15.3 ps) and the 22 to 56 cells of ``cmb_`` in u_slice1 and u_slice3 and of the decoder outputs meet hold without cells on this reading and were padded for the margin. Between the estimate and sign-off their worst paths move by +0.2 ps (top registers), -1.5 ps (cfg_clk chain), -4.6 ps (decoder outputs), -6.4 and +2.0 ps (``cmb_``) and +15.5 ps (scan inputs, where the estimate is optimistic). Some of those cells were placed at the clock tree step, on trial routes that the global route step replaced. The 13 cells on scan_en serve paths that only the flow times, since it leaves scan_en free, while both modes of sign-off hold it constant.

Views against flat timing and the router against sign-off
---------------------------------------------------------

Worst hold path of each class at FF on sign-off's extraction of the top (hold_readings_r12). The top view and flat timing use sign-off's extractions, "estimate" is the router's global-route estimate that the repair saw, and "flow" is the flow's ``6_final.spef``.

.. list-table::
   :header-rows: 1

   * - Class, path
     - Top view (ps)
     - Flat (ps)
     - Estimate (ps)
     - Flow (ps)
     - View - flat
     - Estimate - sign-off
     - Flow - sign-off
   * - clk input, ``dec_app_data[12]`` to ``u_spine.g_app_entry[1].entry_data[12]``
     - +21.5
     - +12.7
     - +27.6
     - +24.2
     - +8.8
     - +6.1
     - +2.7
   * - clk input, ``det_llr_data[9]`` to ``u_spine.north_llr_data[9]``
     - +58.4
     - +49.7
     - +42.3
     - +61.6
     - +8.7
     - -16.1
     - +3.2
   * - clk input, ``scan_in[19]`` to ``u_spine.det_prior_data[28]/SI``
     - +31.3
     - +22.5
     - +46.8
     - +32.3
     - +8.8
     - +15.5
     - +1.0
   * - clk output, ``u_spine.dec_llr_data[49]`` to ``dec_llr_data[49]``
     - +37.9
     - +54.1
     - +33.3
     - +39.5
     - -16.2
     - -4.6
     - +1.6
   * - clk output, ``u_spine.det_prior_data[4]`` to ``det_prior_data[4]``
     - +48.4
     - +57.5
     - +67.2
     - +47.3
     - -9.1
     - +18.8
     - -1.1
   * - slice output, ``u_slice0/pri_data[13]`` to ``u_spine.g_slice[0].prior_data[13]``
     - +90.7
     - +90.0
     - +47.5
     - +100.6
     - +0.7
     - -43.2
     - +9.9
   * - slice output, ``u_slice2/pri_data[5]`` to ``u_spine.g_slice[2].prior_data[5]``
     - +73.6
     - +73.4
     - +43.4
     - +80.1
     - +0.2
     - -30.2
     - +6.5
   * - slice output, ``u_slice1/cnt_count[22]`` to ``u_spine.g_slice[1].count_data[22]``
     - +96.4
     - +95.6
     - +73.7
     - +106.9
     - +0.8
     - -22.7
     - +10.5
   * - slice output, ``u_slice3/cmb_data[35]`` to ``u_spine.g_slice[3].llr_data[35]``
     - +37.7
     - +36.9
     - +39.7
     - +43.9
     - +0.8
     - +2.0
     - +6.2
   * - slice output, ``u_slice1/scan_out[3]`` to ``scan_out[7]``
     - +61.1
     - +69.5
     - +55.0
     - +64.7
     - -8.4
     - -6.1
     - +3.6
   * - shift, ``u_spine.g_llr_skid[4].entry_data[64]`` to ``entry_data[10]/SI``
     - +21.0
     - +21.0
     - +22.2
     - +22.7
     - 0.0
     - +1.2
     - +1.7
   * - top register, ``u_spine.g_slice[3].llr_data[71]`` to ``u_spine.south_llr_data[287]``
     - +27.0
     - +27.0
     - +27.2
     - +27.5
     - 0.0
     - +0.2
     - +0.5
   * - cfg_clk to clk, ``u_registers.command_weight[1]`` to ``u_sequencer.active_weight[1]``
     - +40.6
     - +40.6
     - +39.0
     - +52.2
     - 0.0
     - -1.6
     - +11.6
   * - cfg_clk, ``axi_wdata[8]`` to ``u_registers.write_data[8]``
     - +21.2
     - +21.2
     - +22.3
     - +21.6
     - 0.0
     - +1.1
     - +0.4

Over all classes with a timed path, the top view was up to 8.8 ps optimistic against flat timing, on the three clk input groups, and optimistic by 0.2 to 0.9 ps on the slices' ``pri_``, ``cnt_`` and ``cmb_`` outputs. On the 24 timed input groups of the slices it was 0.4 to 1.2 ps pessimistic, with 78.7 ps of slack at least. The clk inputs' difference is the reference alone: the top view picks ``u_spine.g_llr_skid[11].entry_data[228]`` at 213.7 ps early and flat timing ``u_spine.g_llr_skid[5].entry_data[76]`` at 204.9 ps, with the launch and capture of the data path equal in both. The same shift makes the view 9 to 16 ps pessimistic on the clk outputs and 8 ps on the slices' ``scan_`` outputs, which are captured at that reference. Paths within the top and the cfg_clk paths read the same in both.

Against sign-off's extraction, the router's estimate is 11 to 43 ps pessimistic on the slices' ``pri_`` and ``cnt_`` outputs and 16 ps on the detector inputs. It is 6 to 19 ps optimistic on the decoder and scan inputs and the detector outputs, 7 to 10 ps on two cfg_clk port groups, and 13 to 41 ps on the slices' inputs. The difference lies in the clock. The estimate makes the long wires of the top's register tree slower (76.0 against 56.4 ps for ``clkbuf_2_2__f_clk_registers5230`` in hold_path_r12), and it moves the reference pin of the ports to ``u_spine.g_llr_skid[4].entry_data[265]`` at 231.9 ps. A path launched in the register tree and captured at a slice therefore reads optimistic, and one launched at a slice and captured in the register tree pessimistic. On paths that launch and capture in the register tree the two agree within 1.7 ps. The flow's own ``6_final.spef`` is optimistic against sign-off by 0.4 to 11.6 ps on every class outside the slices' inputs but two (-5.3 and -1.1 ps), most on the cfg_clk to clk crossing and the slices' outputs, and 1.0 to 11.9 ps pessimistic on the slices' inputs.

Excerpts
--------

The worst slice output before repair, hold_classes_r12, on the estimate:

.. code-block:: text

   slice output  u_slice0 pri_  79 cells  before -27.0  after 47.5
     launch 103.2 at u_slice0/clk (view: registers 170.8 to 225.7)
     capture 295.4 at u_spine.g_slice[0].prior_data[13]$_DFF_P_/CLK

The capture clock of that path after repair, in run hold_path_r12 (a session that reports it with its full clock on the estimate and then on sign-off's extraction, as in hold_readings_r12):

.. code-block:: text

   estimate
     71.2   24.1   48.0  169.6 ^ clkbuf_1_0__f_clk_registers5230/Y (BUFx16f_ASAP7_75t_L)
     17.4   17.2   76.0  245.7 ^ clkbuf_2_2__f_clk_registers5230/Y (BUFx12f_ASAP7_75t_L)
            14.6    3.2  297.2 ^ u_spine.g_slice[0].prior_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          47.5   slack (MET)
   sign-off
     59.2   25.7   34.1  147.4 ^ clkbuf_1_0__f_clk_registers5230/Y (BUFx16f_ASAP7_75t_L)
     16.1   15.4   56.4  203.8 ^ clkbuf_2_2__f_clk_registers5230/Y (BUFx12f_ASAP7_75t_L)
            11.8    2.0  252.1 ^ u_spine.g_slice[0].prior_data[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                          90.7   slack (MET)

Worst hold over all paths at FF, func: +19.99 ps on the estimate after repair and -65.93 ps before it, +17.03 ps on sign-off's extraction in the router's top view, +10.25 ps flat (own_checks_11's +10.3 ps) and +16.98 ps on ``6_final.spef``.

Not checked
-----------

- SS was not timed. Hold at SS was not what the repair was sized by, and the slices arrive 4 to 6 ps after the top there.
- The figures before repair are on the router's estimate only. With the cells out the netlist no longer matches either extraction, so no sign-off figure exists before repair, and the estimates above add the after-repair difference of the same path.
- The top view here is the router reading sign-off's extraction, not sign-off itself. Its reference for clk differs from sign-off's own (``u_spine.dec_llr_data[187]``), and sign-off's func FF report reads +20.0 ps where the router reads +17.03 ps. The classes were not compared path by path with sign-off's reports.
- The repair also ran at the clock tree step on trial routes that the global route step replaced. Which step placed a cell was not traced.
- How many of the clk inputs' cells the 15 ps lead alone added was not separated. Only 21 of their 542 endpoints lie between 0 and 35 ps before repair.
