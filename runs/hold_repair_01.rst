Hold repair of the top from measured margins
============================================

The top repairs hold after its clock tree, on trial global routes, with the slices as macros of their timing views. Release 1.2 kept 20 ps in hand on every path (HOLD_SLACK_MARGIN) and 15 ps more on the clk inputs (INPUT_HOLD_LEAD), both set by trial, and its routed top held 3,037 HB cells outside the spare clusters. Run record hold_classes_01 sorts those cells by the class of path they serve and shows which classes were real. This record covers the margins that replaced the trial figures, the repair that holds the slices' output budgets, and the cells by class before and after. The balance that it rests on is in run record clock_balance_01.

Runs
----

- hold_classes_r12 and hold_readings_r12: release 1.2, classes and the four readings of each class's worst path (run record hold_classes_01).
- hold_margin_01: the first build with the new balance and a margin of 18 ps (commit 5fb7a47). Every hold endpoint at FF within 80 ps of failing, timed on the routes of the global route step's repair and on the extraction of the routed top, with the slices as their fast views, by scripts/hold_endpoints.tcl. The comparison was then made a make target.
- hold_margin_02: ``make hold-margin`` on the build with the slice's derate-free insertion and the 18 ps margin.
- own_checks_13 and own_checks_14: ``make signoff`` on the builds of commits 7980a5b (14 ps margin) and 2991043 (14 ps margin and the budget repair).
- hold_classes_f01: ``make hold-classes`` on the build of commit f7141d6 (named hold_classes_r13 when this record was first written). That build was meant for release 1.3, but its top's timing views failed the comparison with flat timing (run record view_timing_02). Release 1.3 was built from commit 26bbf81, with the ``det_llr_`` port cells moved after the tree, and its hold cells by class are in run record release_1_3 (hold_classes_r13, 2,784 cells).

Margins
-------

The margin must cover what a path loses from the repair's trial routes to sign-off's extraction, and leave flat timing at FF with 5 ps in hand. On both readings most classes lose nothing on average, and the worst losses near the margin are on scan shift paths:

.. code-block:: text

   hold_margin_01: worst loss within 7 ps of the margin: -8.1 ps at u_spine.g_slice[2].count_data[35]$_DFF_P_/SI
   hold_margin_02: worst loss within 7 ps of the margin: -6.8 ps at u_spine.g_prior_skid[3].entry_data[49]$_DFF_P_/SI (+24.4 on the routes, +17.6 extracted)

The margin is therefore 5 + 8.1 ps, rounded up to 14 ps. No slice port path lay within 7 ps of it. The clk inputs lost 2.9 ps at most near the margin, and the input lead of release 1.2 existed only because the slices arrived 18 ps early at FF and pulled flat timing's reference for the inputs early with them (run record flat_hold_01). With the slices balanced that reference moves by a few ps, and own_checks_13 read flat hold at +11.3 ps without a lead, so INPUT_HOLD_LEAD is gone. The trial figures that the repair sees put the top's register tree late against the extraction (by 13 ps at FF, run record clock_balance_01), which makes the repair pessimistic on paths from slice outputs into the spine, so those paths gain 6 to 24 ps on the extraction and are not what sets the margin.

Slice output budgets
--------------------

Each slice copy promises its outputs to hold only until the -min of its own constraints after the mean clock arrival at its registers: 0 for ``pri_``, ``cnt_`` and ``scan_``, and 35 ps for ``cmb_``. The budget record's rule asks the top to cover each budget with 10 ps to spare (Slice port budgets). The views give the outputs' real change, 44 to 62 ps after the mean at FF, so the top's repair never saw the budget. In release 1.2 the pessimism of the trial routes padded those paths far enough. With the balance and the margin of this release the flat budget check of own_checks_13 found the ``cnt_`` outputs of u_slice1 and u_slice3 covered by -12.0 and -11.1 ps at FF, and by -9.4 and -7.4 ps at SS.

After the first repair, flow/rrc_top/post_cts.tcl now reads each output's allowance on the trial routes, with the balance's leads for the top's register tree and the slice branch taken off, and gives each register that takes a short output its shortfall as extra hold uncertainty, for a second hold repair. The shortfall counts the 10 ps of the rule and 5 ps for the routes' worst loss on these paths (2.4 ps, hold_margin_01) and the slice views' optimism (2.3 ps, own_checks_13). The register's scan input, which the extra would reach as well, is left out of that repair, and both are taken back before the constraints go on to the later stages, whose repair covers the scan inputs. The budgets are read from the slice's constraints, so they are given once. A first version that gave every such register the whole difference between the view and the budget took 3,145 HB cells, because the repair's own margin came on top. The second pass took 302 cells more than the build without it and brought the worst coverage of every group and copy to 18.3 ps (own_checks_14's build, budgets on the router's extraction).

Cells by class
--------------

HB cells outside the spare clusters, by class, at FF on the trial routes of the repair (hold_classes_r12 against hold_classes_f01, both by ``make hold-classes``). "Before" is the worst hold slack of the class with its hold cells taken out again. The copies of a slice group are summed.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.2 cells
     - f7141d6 cells
     - 1.2 before (ps)
     - f7141d6 before (ps)
     - Reason for the cells that stay
   * - clk inputs, decoder
     - 875
     - 841
     - -39.2
     - -37.9
     - real: the input budget's -min of 0 at the register nearest the mean, the capturing registers behind the entries' clock gates up to 14 ps later, 8 ps of uncertainty
   * - clk inputs, detector
     - 195
     - 145
     - -43.9
     - -15.3
     - real, as the decoder inputs
   * - clk inputs, scan_in 0 to 19, scan_en
     - 23
     - 41
     - +17.7
     - +5.5
     - margin; scan_en is timed by the flow alone, constant at sign-off
   * - clk outputs
     - 184
     - 152
     - +26.0
     - +31.3
     - port buffers placed as HB1xp67 before the tree, none inserted by the repair
   * - slice outputs, ``pri_``
     - 271
     - 250
     - -27.0
     - -17.1
     - real on the views' pessimistic routes, the outputs' registers in the spine late in the tree
   * - slice outputs, ``cnt_``
     - 325
     - 220
     - -12.5
     - +29.2
     - the budget: the second repair, for u_slice1 and u_slice3
   * - slice outputs, ``cmb_``
     - 95
     - 183
     - +23.7
     - +7.7
     - the budget (-35 ps) and the margin, lower copies
   * - slice outputs, ``scan_``, slice inputs
     - 1
     - 11
     - +56.7
     - +65.9
     - port buffers before the tree
   * - scan shift, clk and cfg_clk chains
     - 696
     - 502
     - -18.7
     - -16.2
     - real: skew between a scan flop and the next in the top's tree
   * - the top's register paths
     - 146
     - 116
     - +13.1
     - +8.8
     - margin
   * - cfg_clk to clk
     - 112
     - 79
     - -65.9
     - -34.2
     - real: 38 ps of hold uncertainty on the crossing, cfg_clk 14 ps early at FF
   * - clk to cfg_clk, AXI4-Lite ports, cfg_clk registers
     - 113
     - 125
     - -11.9
     - -16.8
     - AXI4-Lite inputs real, outputs port buffers before the tree
   * - no hold check
     - 1
     - 6
     - 
     - 
     - the rst_n port buffer; in f7141d6 also six HB cells of the clock balance chains, which are no hold cells
   * - total
     - 3,037
     - 2,667
     - 
     - 
     - 2,661 hold cells and 6 balance cells in f7141d6

The top's cell area, leakage, workload power and wire length of release 1.2 and release 1.3 are compared in run record release_1_3: 4,453.1 against 4,431.8 um2, 0.0108 against 0.0110 mW, 265.03 against 265.04 mW and 362,793 against 361,814 um. The build of f7141d6 (make_signoff_14 and make_signoff_17) gave 4,424.0 um2, 0.0110 mW, 264.94 mW and 360,186 um. scripts/report_compare.py prints such a table from two sign-off reports.

What stays open
---------------

The largest class, the decoder inputs, is set by the input budget and the top's own clock tree, which places the capturing registers behind clock gates later than the mean. A tree that clocked them earlier was not tried. The trial routes still put the top's register tree 13 to 36 ps late, which the leads correct for the balance and the budget pass but not for the first repair, and a scaling of the routes' layer values that cut the leads did not reduce the cells (run record clock_balance_01, route_ratio_01 and _02). The losses behind the margin were read on two builds only, and only at FF.
