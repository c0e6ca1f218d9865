Release 1.2
===========

Release 1.2 adds a reserve of spare cells to both levels for metal-only changes (Specification, section 'Spare cells'). It was built from a clean clone of commit 3f47e45, in a folder beside the project's own so that the lock check could reach the locked files, with an empty build folder and 12 threads. The steps were run in this order:

.. code-block:: text

   make signoff THREADS=12                                                          21.5 min
   make handoff THREADS=12 HANDOFF_RUN=release_1_2                                   0.5 min
   signoff run signoff/rrc_slice.toml --release -j 4 --out build/release/rrc_slice  10.7 min
   signoff run signoff/rrc_top.toml --release -j 11 --out build/release/rrc_top     17.2 min
   signoff run signoff/rrc_slice.toml --record -j 4 --out build/record/rrc_slice     9.9 min
   signoff run signoff/rrc_top.toml --record -j 10 --out build/record/rrc_top       17.4 min

The release runs of the two levels ran side by side, and each ``--record`` run followed its level's release run. make signoff had the machine to itself, and the top's record run shared it with three drc draws of the slice, one thread each. The record runs wrote runs/signoff.csv with the figures that it already held, so it did not change. The runs of this record are named make_signoff_10, slice_signoff_15, top_signoff_15 and own_checks_11 (make signoff), slice_release_13 and top_release_13 (the release runs), and slice_record_14 and top_record_14. Both final DEFs are byte for byte those of the build on which slice_record_13 and top_record_13 renewed runs/signoff.csv before the release (run record spares_01), so the record check compares the release with its own figures.

Verdicts
--------

.. code-block:: text

   slice_signoff_15   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_signoff_15     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_release_13   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_release_13     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_record_14    SIGNOFF PASS rrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top_record_14      SIGNOFF PASS rrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both levels are released and signed off, since both release runs passed. The lock check passed at both levels, so signoff/ holds the locked limits unchanged, and both die-area goals passed (18,745 of 18,850 um2 and 93,568 of 94,000 um2). signoff/pending does not exist, so nothing was open.

Sign-off needed no entry for the spare cells and reported none of them. Its structure check reads the synthesized netlist, which has no spares. Its electrical check found no limit broken on the tie nets, which drive 31 inputs each, because neither Liberty nor the constraints limit fanout. Equivalence and the rtl check compare the RTL's registers, and the spare flip-flops are none of them. The lvs check traced the spares' wiring like any other cell's.

Release 1.1 against 1.2
-----------------------

Every figure of release 1.1 comes from its rebuild make_signoff_08 (slice_signoff_13, top_signoff_13, own_checks_09), whose DEFs and sign-off figures equal those of the release runs slice_signoff_12, top_signoff_12 and own_checks_08, and every figure of release 1.2 from make_signoff_10, unless the table names another run.

.. list-table::
   :header-rows: 1

   * - Figure
     - rrc_slice 1.1
     - rrc_slice 1.2
     - rrc_top 1.1
     - rrc_top 1.2
   * - Function cells, routed
     - 9,349
     - 9,138
     - 22,059
     - 22,414
   * - Spare cells (clusters)
     - none
     - 192 (12)
     - none
     - 448 (28)
   * - Standard-cell area, function and spare (um2)
     - 1,404.1
     - 1,385.3 and 23.3
     - 4,377.2
     - 4,398.8 and 54.3
   * - Utilization in the flow's final report, macros included
     - 55%
     - 55%
     - 87%
     - 87%
   * - Setup slack, func at SS, TT, FF (ps)
     - +28.2, +130.3, +176.1
     - +33.0, +140.8, +182.4
     - +28.4, +134.3, +187.0
     - +38.4, +140.8, +188.0
   * - Hold slack, func at SS, TT, FF (ps)
     - +26.4, +15.2, +6.1
     - +34.9, +20.9, +10.2
     - +46.3, +25.3, +11.8
     - +48.0, +31.7, +17.0
   * - Setup slack, shift at SS, TT, FF (ps)
     - +3,683.8, +3,791.5, +3,843.2
     - +3,722.7, +3,813.7, +3,859.9
     - +252.5, +268.0, +278.6
     - +254.3, +269.3, +279.2
   * - Hold slack, shift at SS, TT, FF (ps)
     - +26.4, +15.2, +6.1
     - +34.9, +20.9, +10.2
     - +46.3, +25.3, +11.8
     - +48.0, +31.7, +17.0
   * - Static drop, VDD and VSS (%)
     - 0.55, 0.52
     - 0.55, 0.52
     - 0.96, 1.86
     - 0.86, 1.25
   * - Leakage at TT (mW, macros included)
     - 1.548
     - 1.548
     - 0.0109
     - 0.0108
   * - Power on test=workload, TT (mW)
     - 64.78
     - 64.73
     - 265.28
     - 265.03
   * - Global route: usage, gcell edges over the adjusted capacity
     - 11.98%, 0
     - 11.98%, 0
     - 13.88%, 73
     - 13.94%, 62
   * - Wire length (um)
     - 94,871
     - 94,699
     - 358,552
     - 362,793
   * - drc (seed 1): judged markers, stock markers in rules
     - 0, 22,367 in 10
     - 0, 22,781 in 11
     - 0, 187,353 in 16
     - 0, 189,287 in 16

The top's leakage figure counts its own cells only, and each slice with its own run. Across both levels, flat timing gives:

.. list-table::
   :header-rows: 1

   * - Flat timing (own_checks_09, own_checks_11)
     - 1.1
     - 1.2
   * - Setup, func at SS (ps)
     - +21.9
     - +26.9
   * - Hold, func and shift at FF (ps)
     - +1.0
     - +10.3
   * - Skew of the 15,038 registers at SS (ps)
     - 31.7
     - 39.3
   * - Insertion from the block pin, SS (ps)
     - 389.6
     - 393.5
   * - Largest optimism of the slice's views (ps)
     - 1.8
     - 1.7

The slice lost 211 function cells to a clock tree and repairs that were built again on the new placement, and its tree became 17 ps shorter. The top gained 355 function cells, 326 of them hold buffers (2,739 to 3,065), mostly on its clk inputs (INPUT_HOLD_LEAD, run record spares_01), which also moved its wire length and cell area more than the record check's 2% from release 1.1. That is why runs/signoff.csv was renewed before the release.

Spare cells
-----------

make check-spares passed at both levels, and check-spares-bad showed it failing on each of its five bad copies (own_checks_11):

.. code-block:: text

   PASS farthest of 9138 logic cells g_store[0].g_bank[0].u_sram.u_macro_5 (TIELOx1_ASAP7_75t_R) at (18.279, 38.475) um, 26.8 um from cluster 07, limit 30 um
   SPARES PASS
   PASS 0 clusters in the keep-out of 6 boxes
   PASS farthest of 22357 logic cells rebuffer3140 (BUFx2_ASAP7_75t_R) at (213.327, 25.245) um, 19.9 um from cluster 05, limit 30 um
   keep-out: 57 logic cells left out of the reach, the farthest 115.0 um from a full cluster
   SPARES PASS
   open_input.def, SPARES FAIL: inputs not tied: SPARES BAD CASE PASS
   removed_cluster.def, SPARES FAIL: too few clusters; cluster 01 missing; cluster contents; tie nets; logic cells beyond the reach: SPARES BAD CASE PASS
   output_drives.def, SPARES FAIL: outputs not open: SPARES BAD CASE PASS
   clock_net.def, SPARES FAIL: inputs not tied; spares on the clock tree: SPARES BAD CASE PASS
   scan_chain.json, SPARES FAIL: spares on scan chains: SPARES BAD CASE PASS

The 57 logic cells in the top's keep-out lie in the channel between the lower and upper slices, 39 of them more than 30 um from a cluster. They are port buffers, repeaters, two trunk buffers of the clock that enters on the east edge beside the channel, and the first stage of the core reset synchronizer.

Own checks
----------

Every own check of make signoff passed (own_checks_11):

.. code-block:: text

   insertion delay at slow: registers 230.2 to 263.9 ps (mean 247.1, 1750 pins), macros 160.8 to 225.4 ps (12 pins)
   9138 logic cells (R 9138) and 192 spare cells: SL 0.0%, limit 35%
   slice netlist: 1750 scan flops on 4 chains, 24 spare flops off them
   SCAN SHIFT PASS 4 chains
   spare flops off the chains: 56 in the top netlist, 24 in the slice netlist
   SCAN SHIFT PASS 21 chains
   XCHECK PASS                                   (RTL, slice netlist, top netlist)
   setup func slow worst 26.9 ps total 0.0 ps failing endpoints 0
   hold func fast worst 10.3 ps total 0.0 ps failing endpoints 0
   FLAT TIMING PASS
   skew of 15038 registers 39.3 ps (u_core_reset_sync.u_sync.sync_stage[0]$_DFF_P_/CLK at 354.2, u_slice1/u_capture.prior_word[58]$_DFF_P_/CLK at 393.5), limit 100 ps
   CLOCK TREE PASS
   MODEL TIMING PASS                             (largest optimism of the slice views 1.7 ps)
   SRAM PADS BAD CASE PASS
   SPARES PASS                                   (slice and top, and the five bad cases above)

The scan shift, clock latency and threshold-share checks leave out the flip-flops and cells that the spare plan names, and count them apart. The clock latency check now also takes an infinite arrival for no arrival, which it had taken for a real one. It was run once on a copy of the slice's routed DEF in which the spare flip-flop spare_00_12 was renamed, so that the plan no longer names it, and failed as it must (latency_bad_01):

.. code-block:: text

   FAIL: unclocked_flop/CLK has no clock arrival

make handoff wrote 35 files, the two spare lists among them (rrc_slice/rrc_slice_spares.csv with 192 rows and rrc_top/rrc_top_spares.csv with 448), and its manifest names commit 3f47e45 and both levels' PASS.

Three findings of release 1.1
-----------------------------

Flat hold. Release 1.1's flat hold of +1.0 ps on scan_in[19], against sign-off's +11.8 ps, came from the register that each reading takes as the reference of the input delay (run record flat_hold_01). Flat timing takes the register nearest the mean over both levels' registers, as the budgets are defined, and sign-off the one nearest the mean over the top's own. At FF the slices' registers arrive earlier than the top's, so the flat reference is earlier. 3.5 of the 10.8 ps came from the 48 SRAM clock pins, which the place-and-route tool's branch of sign-off's SDC procedures counts as registers. Neither the flat timing nor the constraints were wrong, so neither changed. The first build of this release then missed flat hold by 0.7 ps on dec_app_data[0], because its slice tree was 17 ps shorter than the top's balance assumed (run record spares_01). The balance now takes 193 ps, and the top's clk inputs are repaired for 15 ps more hold. Flat hold is +10.3 ps in release 1.2, on dec_app_data inputs into the spine at FF in both modes.

GATE.S.1. No site is empty at the markers (run record gate_s1_01). They come from a gate of the stock OA332x1 that is 1.5 nm shorter than its neighbours at one edge, which only shows on the core's lowest row, where no row below covers it. The project's fill and placement leave nothing to mend. Release 1.2's draw has 11 markers at one such cell, the left edge of u_spine._14916_ (OA332x1, placed N at x = 132.786 um on the spine's lowest row), against 33 at three cells in release 1.1.

VSS drop. The worst VSS point is again a clock buffer, now the clock trunk's first buffer clk_trunk_05260 at the east end of the channel, where clk enters:

.. code-block:: text

   VDD: 0.85714 % of 0.7 V, 6 mV (limit 2.25 %, pass) at clkbuf_1_1__f_clk_registers5230 (120.366, 9.450)
     1     6.000    0.857     120.366  9.450    M1     clkbuf_1_1__f_clk_registers5230  BUFx16f_ASAP7_75t_L
     2     4.664    0.666     121.554  191.970  M1     clkbuf_1_0__f_clk_registers5230  BUFx16f_ASAP7_75t_L
     3     4.634    0.662     76.194   2.430    M1     input192                         HB1xp67_ASAP7_75t_R
   VSS: 1.249 % of 0.7 V, 8.74 mV (limit 2.25 %, pass) at clk_trunk_05260 (236.196, 204.120)
     1     8.743    1.249     236.196  204.120  M1     clk_trunk_05260                   BUFx16f_ASAP7_75t_L
     2     8.315    1.188     82.026   2.700    M1     input134                          HB1xp67_ASAP7_75t_L
     3     8.249    1.178     3.240    8.100    M1     clkbuf_leaf_0_cfg_clk             BUFx16f_ASAP7_75t_L

(scripts/ir_worst.py on top_signoff_15, with the places of the nearest feed points left out.) The buffer sits at the end of a channel row, 1.4 um inside the core's east edge. The last M7 strap of VDD lies at x = 233.064 um, 3.1 um west of it, and the last of VSS at x = 227.664 um, 8.5 um west, because the straps alternate at 5.4 um and the pitch ends on a VDD strap at that edge. Its VSS current therefore runs 8.5 um of M1 and M2 rail to the nearest stack, against 3.1 um for VDD, which is the same mechanism as release 1.1's worst point, a buffer at the spine's row end 9.6 um from the one VSS stack column of the spine's rows (run record ir_drop_01). The drop is 1.25% against the top's share of 2.25%.

drc draws
---------

Each level's sign-off drew its seed 1, the same windows as in release 1.1. No draw had a judged marker. The stock markers lie in the rules of release 1.1, with one more in the slice: M4.S.4 at 10 markers in four places of the logic east of the SRAM columns (at x = 76.5 to 84.7 um), between via pads that the router stacked on signal wires, which release 1.1's seeds 5 and 9 also drew in the slice. None of them is on a spare cluster.

After the release the layout was drawn again with ``signoff run signoff/NAME.toml --only drc --seed N``: the block with seeds 2 to 4 (runs drc_seed_15 to drc_seed_17, 4 threads each, side by side, 1,786 to 1,814 s) and the slice with seeds 2 to 4 (runs slice_drc_seed_12 to slice_drc_seed_14, one thread each, 904 to 1,010 s). Every draw passed, with no judged marker, and its stock markers lie in the rules of seed 1. Each block draw has the 11 GATE.S.1 markers and each slice draw 10 M4.S.4 markers. ``scripts/drc_windows.py`` counted the distinct windows:

.. code-block:: text

   rrc_top    seed   1    2    3    4
              new  192   93   74   56    415 of 960 windows (43.2%)
   rrc_slice  seed   1    2    3    4
              new   40   17   14   10     81 of 198 windows (40.9%)

CI
--

``.ci/run`` ran on a clean clone of commit 4c0ff86, with CI=true, an empty HOME and a new build folder (run ci_03), and failed after 301 s at the test that survivor 13 must fail:

.. code-block:: text

   checks.mk:201: flow/spares.mk: No such file or directory
   FAIL survivor_13: no 'expected response 0, seen X' in bench/logs

The survivors' tests run make in a copy of part of the project, and that copy lacked the spare plan that checks.mk now reads. Commit 81cdeb0 adds the plan to the copy, and .ci/run then passed on a clean clone of it in 304 s (5.1 min) on an otherwise idle machine (run ci_04). Neither commit changes what the build makes.

Open and unchecked
------------------

- The sign-off drc samples a fifth of each die. Release 1.2's four draws of each level covered 415 of the block's 960 windows and 81 of the slice's 198, and the rest is unchecked. Release 1.1's more numerous draws were of a layout without the spares and the top's added hold buffers, so they do not hold for this one.
- The ``cmb_`` hold budget of u_slice3 at FF is covered by only 1.6 ps (an allow of -33.4 ps against a -min of -35 ps), against 12.6 ps in release 1.1.
- The 57 logic cells in the top's channel keep-out are not held to the reach of 30 um, and a fix among them would need a spare from the spine, up to 115 um away.
- No metal-only change has been made with the spares yet.
- The six mutant survivors of release 1.0 remain (run record function_04).
- The block's own timing views, and the slice's typical view, were not compared with flat timing.
