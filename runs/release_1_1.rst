Release 1.1
===========

Release 1.1 was built from a clean clone of commit ade3ec2, in a folder beside the project's own so that the lock check could reach the locked files, with an empty build folder and 12 threads. The steps were run in this order:

.. code-block:: text

   make signoff THREADS=12                                                          22.8 min
   make handoff THREADS=12 HANDOFF_RUN=release_1_1                                   0.3 min
   signoff run signoff/rrc_slice.toml --release -j 4 --out build/release/rrc_slice    7.8 min
   signoff run signoff/rrc_top.toml --release -j 11 --out build/release/rrc_top      13.2 min
   signoff run signoff/rrc_slice.toml --record -j 4 --out build/record/rrc_slice      7.6 min
   signoff run signoff/rrc_top.toml --record -j 10 --out build/record/rrc_top        16.1 min

The release runs of the two levels ran side by side, and each ``--record`` run followed its level's release run, since a release run refuses ``--record``. The ``--record`` runs renewed runs/signoff.csv. make signoff had the machine to itself but for a count of drc windows on one core for its first minutes.

The build folder of these runs was lost with the build machine's cache before the top's ``--record`` run had ended. The same clone, still at ade3ec2, was built again from an empty build folder by ``make signoff THREADS=12`` (make_signoff_08: 19.7 min, both levels SIGNOFF PASS in slice_signoff_13 and top_signoff_13 with the same figures as make_signoff_07, every own check passed in own_checks_09, both DEFs byte for byte the same again), and top_record_12 ran on that build. Two sign-off drc runs of the slice (1 thread each) shared the machine with make_signoff_08 for its last minutes.

Both final DEFs came out byte for byte as those of make_signoff_06 (commit 3c04db7), so the drc draws with seeds 2 to 4 on that layout hold for the release (runs/sram_pads_01.rst). The runs of this record are named make_signoff_07, slice_signoff_12, top_signoff_12 and own_checks_08 (make signoff), slice_release_12 and top_release_12 (the release runs), and slice_record_12 and top_record_12.

Verdicts
--------

.. code-block:: text

   slice_signoff_12   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_signoff_12     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_release_12   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_release_12     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slice_record_12    SIGNOFF PASS rrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   top_record_12      SIGNOFF PASS rrc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slice_signoff_13   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_signoff_13     SIGNOFF PASS rrc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels are released and signed off, since both release runs passed. The lock check passed at both levels, so signoff/ holds the locked limits unchanged, and both die-area goals passed (18,745 of 18,850 um2 and 93,568 of 94,000 um2). signoff/pending is gone, so nothing was open.

.. list-table::
   :header-rows: 1

   * - Figure
     - rrc_slice
     - rrc_top
   * - Setup and hold slack, every mode and corner (ps)
     - +28.2, +6.1
     - +28.4, +11.8
   * - Static drop, VDD and VSS (%)
     - 0.55, 0.52
     - 0.96, 1.86
   * - Cells at synthesis, after routing
     - 7,582, 9,349
     - 15,732, 22,059
   * - Power on test=workload, TT (mW)
     - 64.78
     - 265.28
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 20 of 20
   * - drc (seed 1)
     - pass, 40 of 198 windows, 22,367 stock markers in 10 rules
     - pass, 192 of 960 windows, 187,353 stock markers in 16 rules

Own checks
----------

Every own check of make signoff passed (own_checks_08):

.. code-block:: text

   insertion delay at slow: registers 264.3 to 285.8 ps (mean 274.0, 1750 pins), macros 174.1 to 250.3 ps (12 pins)
   9349 logic cells (R 9349): SL 0.0%, limit 35%
   SCAN SHIFT PASS 4 chains
   SCAN SHIFT PASS 21 chains
   XCHECK PASS                                   (RTL, slice netlist, top netlist)
   setup func slow worst 21.9 ps total 0.0 ps failing endpoints 0
   hold func fast worst 1.0 ps total 0.0 ps failing endpoints 0
   FLAT TIMING PASS
   insertion from the block pin 389.6 ps at u_spine.g_llr_skid[2].entry_data[178]$_DFF_P_/CLK, limit 595 ps
   skew of 15038 registers 31.7 ps ..., limit 100 ps
   CLOCK TREE PASS
   MODEL TIMING PASS                             (largest optimism of the slice views 1.8 ps)
   [ERROR FLW-0972] 11880 illegal M4 shapes over SRAM supply pins
   SRAM PADS BAD CASE PASS

The floorplan check of the top passed, and the top's SLVT share is 0% as well (22,059 cells, 2,198 of them LVT, checked on the released DEF with the same script). The slice port budgets in place need at most 497.9 ps of the ``cmb_`` group's 580 ps -max (u_slice2 at SS) and allow at least -22.4 ps against its -35 ps -min at FF (u_slice3). The drc marker check of release 1.0 is no longer part of make signoff (runs/sram_pads_01.rst).

Hand-off
--------

make handoff wrote 33 files and their manifest to build/handoff (generated by scripts/handoff_manifest.py from scripts/handoff.list):

.. code-block:: text

   Run release_1_1, from commit ade3ec2, written by scripts/handoff_manifest.py from scripts/handoff.list.
   Sign-off of rrc_slice in this build: PASS.
   Sign-off of rrc_top in this build: PASS.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
     - Make target
   * - rrc_slice/rrc_slice.gds
     - 18,259,696
     - 987e1eb75d6ebe16
     - route-slice
   * - rrc_slice/rrc_slice.lef
     - 58,820
     - ea6749232f9d5b48
     - handoff-slice
   * - rrc_slice/rrc_slice_slow.lib
     - 879,298
     - e9144679941ec44f
     - handoff-slice
   * - rrc_slice/rrc_slice_typical.lib
     - 866,451
     - 1bc1f70103d95ae6
     - handoff-slice
   * - rrc_slice/rrc_slice_fast.lib
     - 888,964
     - 4346cf43c65ac369
     - handoff-slice
   * - rrc_slice/rrc_slice.v
     - 1,975,059
     - 731436e5506a34ee
     - route-slice
   * - rrc_slice/rrc_slice.def
     - 17,586,293
     - 96e9212f90af219a
     - route-slice
   * - rrc_slice/rrc_slice_SS.spef
     - 14,317,307
     - 989f7c30d8a6dea9
     - signoff-slice
   * - rrc_slice/rrc_slice_TT.spef
     - 14,317,307
     - 989f7c30d8a6dea9
     - signoff-slice
   * - rrc_slice/rrc_slice_FF.spef
     - 14,317,307
     - 989f7c30d8a6dea9
     - signoff-slice
   * - rrc_slice/rrc_slice.func.sdc
     - 4,164
     - a931428604fda30f
     - (committed)
   * - rrc_slice/rrc_slice.shift.sdc
     - 3,167
     - 64327a15b8f5014b
     - (committed)
   * - rrc_slice/pin_order.txt
     - 12,535
     - d57d6dfda986534d
     - handoff
   * - rrc_top/rrc_top.gds
     - 60,097,138
     - 76103cce223deadd
     - route-top
   * - rrc_top/rrc_top.v
     - 3,787,448
     - 6f9e054afe3c544f
     - route-top
   * - rrc_top/rrc_top.def
     - 35,716,757
     - 19680647bce04946
     - route-top
   * - rrc_top/rrc_top_SS.spef
     - 47,081,414
     - 3fce960c47eb2ad1
     - signoff-top
   * - rrc_top/rrc_top_TT.spef
     - 47,081,414
     - 3fce960c47eb2ad1
     - signoff-top
   * - rrc_top/rrc_top_FF.spef
     - 47,081,414
     - 3fce960c47eb2ad1
     - signoff-top
   * - rrc_top/rrc_top.func.sdc
     - 4,509
     - c795168684028c78
     - (committed)
   * - rrc_top/rrc_top.shift.sdc
     - 4,253
     - 899e6a920366aef7
     - (committed)
   * - rrc_top/rrc_top.lef
     - 152,813
     - 22562875a7046580
     - handoff-top
   * - rrc_top/rrc_top_slow.lib
     - 2,335,997
     - da2ad3f1920fadb7
     - handoff-top
   * - rrc_top/rrc_top_typical.lib
     - 2,380,612
     - ad2199d595351c91
     - handoff-top
   * - rrc_top/rrc_top_fast.lib
     - 2,369,297
     - 65688c7e1390e7db
     - handoff-top
   * - flat_timing/func_slow.rpt
     - 47,208
     - ebb5c71ead5ea5ac
     - flat-timing
   * - flat_timing/func_fast.rpt
     - 39,197
     - 9a7aaeb7758d62f8
     - flat-timing
   * - flat_timing/shift_slow.rpt
     - 38,704
     - b79e9cdd3ec77fa9
     - flat-timing
   * - flat_timing/shift_fast.rpt
     - 38,167
     - 126a3b171bb1f70d
     - flat-timing
   * - flat_timing/budgets_slow.rpt
     - 3,490
     - 72412563cb1dfa02
     - budgets-top
   * - flat_timing/budgets_fast.rpt
     - 3,490
     - 34896e3b53a9aabb
     - budgets-top
   * - flat_timing/clock_slow.rpt
     - 1,749
     - fa5b5eef9ec6e8a6
     - clock-tree
   * - flat_timing/clock_fast.rpt
     - 1,751
     - 38f99b47145ac457
     - clock-tree

CI
--

``.ci/run`` ran on a clean clone of commit dc80a84, which changes only the records and documents of ade3ec2 and adds a picture target, with CI=true, an empty HOME and a new build folder (run ci_01). It called ``make ci`` and passed in 321 s (5.4 min): the test vectors against the reference model, the sign-off command's lock, design, coverage, bench and mutant checks on the RTL (SIGNOFF PARTIAL, as the RTL alone leaves the layout checks unrun), the slice through global placement with its checks and equivalence, the early checks, the four-state and assertion runs, the reset check from X and the runs that catch survivors 13 and 24. It passed again on a clean clone of d002731, which adds the later drc draws to the records, in 243 s (4.0 min) on an otherwise idle machine (run ci_02).

More drc draws
--------------

The sign-off drc runs its deck on a fifth of each die's windows, drawn by ``--seed``. After the release, the rebuilt layout (make_signoff_08, byte for byte that of the release) was drawn again with ``signoff run signoff/NAME.toml --only drc --seed N``: the block with seeds 2 to 8 (runs drc_seed_08 to drc_seed_14, 3 or 4 threads each, three or four side by side, 1,650 to 2,219 s), and the slice with seeds 2 to 9 (runs slice_drc_seed_04 to slice_drc_seed_11, one thread each, 762 to 972 s). Seed 1 is the draw of top_signoff_13 and slice_signoff_13. Every draw passed, with no judged marker. The block's draws with seeds 2 to 4 gave the same marker counts as drc_seed_05 to drc_seed_07 on the layout of make_signoff_06, so a seed draws the same windows each time. ``scripts/drc_windows.py`` counted the distinct windows:

.. code-block:: text

   rrc_top    seed   1    2    3    4    5    6    7    8
              new  192   87   67   55   47   51   41   30    570 of 960 windows (59.4%)
   rrc_slice  seed   1    2    3    4    5    6    7    8    9
              new   40   17   13   10    8   10    9    6    4    117 of 198 windows (59.1%)

Each new seed adds fewer windows, so the draw does not reach the whole die soon; 390 of the block's windows and 81 of the slice's were never drawn.

The stock markers, which the sign-off command does not judge, lie in the same rules in every draw. The block's are the 16 rules of top_signoff_11, with GATE.S.1 at 33 markers in each draw (seed 5 has no V1.S.4 marker and so 15 rules). The slice's are the 10 rules of slice_signoff_11. Seeds 5 and 9 also draw one M4.S.4 marker, at (98.116, 28.896) um in the logic east of the SRAM columns, where the M4 pads of a VIA34 and a VIA45 that the router stacked on a signal wire start 6 nm apart. So M4.S.4 is still in the layout, and slice_signoff_11 lists one rule fewer than release 1.0 only because its draw missed it. It has nothing to do with the SRAM supply pins: release 1.0's seed 1 had 5 markers of the same stock rule.

Changes since release 1.0
-------------------------

- The slice's macro grid lands on the SRAMs' M4 supply pins with legal 72 nm pads, set by a stage after the grid that fails on an illegal pad. The block's drc had 9,002 judged markers in release 1.0 and has none in any of four draws (401 of 960 windows), so the block is signed off (runs/sram_pads_01.rst). The slice's cuts on each SRAM pin and its drop are unchanged.
- The pending row of the block's drc and the marker check that stood in for it are gone.
- Both levels were placed, routed and signed off again on the new grid. Timing moved within its margins: slice setup +38.0 to +28.2 ps and hold +11.4 to +6.1 ps, block setup +44.9 to +28.4 ps and hold +14.3 to +11.8 ps, flat timing +33.3 to +21.9 ps setup and +8.1 to +1.0 ps hold. The block's VSS drop rose from 1.22% to 1.86% at a clock root buffer that moved.
- The testbench's build folder defaults to build/bench.
- scripts/drc_windows.py counts the distinct windows of several drc draws, and ``make picture-sram-pad`` draws one pad.

Open and unchecked
------------------

- The sign-off drc samples a fifth of each die. The block's eight draws covered 570 of its 960 windows, and the slice's nine draws 117 of its 198 (More drc draws). The rest is unchecked.
- Flat hold passes by 1.0 ps on one port path (scan_in[19] into the spine at FF), which sign-off reads at +11.8 ps.
- The six surviving mutants of release 1.0 survive (runs/function_04.rst).
- The block's own timing views and the typical corner of the slice's views were not compared with flat timing.
