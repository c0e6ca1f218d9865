Release 1.0
===========

Release 1.0 was built from a clean clone of commit cdf4d9a, in a folder beside the project's own so that the lock check could reach the locked files, with an empty build folder and 12 threads. The steps were run in this order:

.. code-block:: text

   make signoff THREADS=12                                       35.3 min
   make handoff THREADS=12 HANDOFF_RUN=release_1_0                0.4 min
   signoff run signoff/rrc_slice.toml --release -j 12 --out build/release/rrc_slice    5.2 min
   signoff run signoff/rrc_top.toml --release -j 12 --out build/release/rrc_top        16.9 min

make signoff shared the machine with one or two drc runs of other seeds (below) for most of its time, so its 35.3 minutes are longer than the 21 minutes of make_signoff_04 on 10 threads. A first attempt at the release runs also gave ``--record``, which the sign-off command refuses in a release run (SIGNOFF ERROR, exit 2). They were run again without it. Both levels were then signed off once more in the same clone with ``--record`` alone (slice_record_10, SIGNOFF PASS, and top_record_10, SIGNOFF OPEN on drc alone), so runs/signoff.csv now holds the release figures.

Both final DEFs came out byte for byte as slice_route_04 and top_route_07 (make_signoff_04), so every figure of top_signoff_09 and own_checks_05 holds for the release. The runs of this record are named slice_signoff_10, top_signoff_10 and own_checks_06 (make signoff), and slice_release_10 and top_release_10 (the release runs).

Verdicts
--------

.. code-block:: text

   slice_signoff_10   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_signoff_10     SIGNOFF OPEN rrc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
   slice_release_10   SIGNOFF PASS rrc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   top_release_10     FAIL  drc          3 of 4 items passed, 1010 s
                              fail rule/M4.W.3: 9002 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
                      SIGNOFF FAIL rrc_top (not signed off): 29 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults

The slice is released. The block's release run fails, because its drc row in signoff/pending is open and a release allows no open item. The block is therefore not signed off.

The lock check passed at both levels, so signoff/ holds the locked limits unchanged. Both goals passed: the slice's die is 18,745 um2 (at most 18,850) and the block's 93,568 um2 (at most 94,000).

.. list-table::
   :header-rows: 1

   * - Figure
     - rrc_slice
     - rrc_top
   * - Setup and hold slack, every mode and corner (ps)
     - +38.0, +11.4
     - +44.9, +14.3
   * - Static drop, VDD and VSS (%)
     - 0.55, 0.52
     - 0.92, 1.22
   * - Cells at synthesis, after routing
     - 7,582, 9,145
     - 15,732, 22,371
   * - Power on test=workload, TT (mW)
     - 64.74
     - 264.96
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 20 of 20
   * - drc
     - pass (40 of 198 windows)
     - 9,002 markers of M4.W.3, open as a 'tool:' row (192 of 960 windows)

Own checks
----------

Every own check of make signoff passed (own_checks_06):

.. code-block:: text

   insertion delay at slow: registers 257.8 to 276.4 ps (mean 265.1, 1750 pins), macros 168.1 to 246.9 ps (12 pins)
   SCAN SHIFT PASS 4 chains
   SCAN SHIFT PASS 21 chains
   XCHECK PASS                                   (RTL, slice netlist, top netlist)
   setup func slow worst 33.3 ps total 0.0 ps failing endpoints 0
   hold func fast worst 8.1 ps total 0.0 ps failing endpoints 0
   FLAT TIMING PASS
   insertion from the block pin 380.3 ps at u_spine.g_llr_skid[4].entry_data[273]$_DFF_P_/CLK, limit 595 ps
   skew of 15038 registers 32.9 ps ..., limit 100 ps
   CLOCK TREE PASS
   MODEL TIMING PASS                             (largest optimism of the slice views 2.7 ps)
   DRC MARKERS PASS: 9002 of 9002 judged markers on SRAM M4 pins, 0 elsewhere; deck ran on 192 of 960 windows
   off_pin: DRC MARKERS FAIL: 3 of 4 judged markers on SRAM M4 pins, 1 elsewhere; deck ran on 192 of 960 windows
   slice_moved: DRC MARKERS FAIL: 5661 of 9002 judged markers on SRAM M4 pins, 3341 elsewhere; deck ran on 192 of 960 windows
   DRC MARKERS BAD CASES PASS

The floorplan check of the top and the SLVT share (0% at both levels) passed as well. The slice port budgets in place need at most 562.3 ps of the ``cmb_`` group's 580 ps -max (u_slice2 at SS) and at least -30.1 ps of its -35 ps -min (u_slice1 at FF).

More drc windows
----------------

The sign-off drc runs on a fifth of each die's 10 um windows. Other draws of the released layouts were run with ``--only drc --seed N`` (runs slice_drc_seed_02 and _03, drc_seed_02 to _04), and ``make check-drc-markers`` was run on each of the top's:

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Windows run
     - Judged markers
     - On SRAM M4 pins
     - Elsewhere
   * - rrc_slice, seeds 1 to 3
     - 40 of 198 each
     - 0
     -
     -
   * - rrc_top, seed 1 (top_signoff_10)
     - 192 of 960
     - 9,002 of M4.W.3
     - 9,002
     - 0
   * - rrc_top, seed 2
     - 192 of 960
     - 8,949 of M4.W.3
     - 8,949
     - 0
   * - rrc_top, seed 3
     - 192 of 960
     - 8,564 of M4.W.3
     - 8,564
     - 0
   * - rrc_top, seed 4
     - 192 of 960
     - 9,336 of M4.W.3
     - 9,336
     - 0

No draw showed a judged rule other than M4.W.3. The draws overlap. Each window's own clip in the deck's input, located by the 10 um square that holds most of its shapes, puts the top's four draws at about 395 distinct windows of 960, so about 59% of the block was not checked. A first run of seed 3 was stopped while the release was built and was then run again. The overlap of the slice's draws was not computed, so they cover at most 120 of its 198 windows.

Hand-off
--------

make handoff wrote 33 files and their manifest to build/handoff (generated by scripts/handoff_manifest.py from scripts/handoff.list):

.. code-block:: text

   Run release_1_0, from commit cdf4d9a, written by scripts/handoff_manifest.py from scripts/handoff.list.
   Sign-off of rrc_slice in this build: PASS.
   Sign-off of rrc_top in this build: OPEN.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256 (first 16)
     - Make target
   * - rrc_slice/rrc_slice.gds
     - 18,165,630
     - d928e12f40be3b7f
     - route-slice
   * - rrc_slice/rrc_slice.lef
     - 58,820
     - ea6749232f9d5b48
     - handoff-slice
   * - rrc_slice/rrc_slice_slow.lib
     - 876,268
     - 6c951900f305df2c
     - handoff-slice
   * - rrc_slice/rrc_slice_typical.lib
     - 873,463
     - ec2cb832643de925
     - handoff-slice
   * - rrc_slice/rrc_slice_fast.lib
     - 884,016
     - 3667504c71d0e796
     - handoff-slice
   * - rrc_slice/rrc_slice.v
     - 1,957,224
     - b004b75fcbef298d
     - route-slice
   * - rrc_slice/rrc_slice.def
     - 17,487,753
     - 22ee020da74fa5d6
     - route-slice
   * - rrc_slice/rrc_slice_SS.spef
     - 14,333,091
     - 57529dc07e1aba61
     - signoff-slice
   * - rrc_slice/rrc_slice_TT.spef
     - 14,333,091
     - 57529dc07e1aba61
     - signoff-slice
   * - rrc_slice/rrc_slice_FF.spef
     - 14,333,091
     - 57529dc07e1aba61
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
     - 60,407,396
     - dc59c4dca0890f14
     - route-top
   * - rrc_top/rrc_top.v
     - 3,806,154
     - 4bb3cf07f09be24f
     - route-top
   * - rrc_top/rrc_top.def
     - 36,002,874
     - 1650c54518aad4ec
     - route-top
   * - rrc_top/rrc_top_SS.spef
     - 47,663,261
     - 006adf5572ce1555
     - signoff-top
   * - rrc_top/rrc_top_TT.spef
     - 47,663,261
     - 006adf5572ce1555
     - signoff-top
   * - rrc_top/rrc_top_FF.spef
     - 47,663,261
     - 006adf5572ce1555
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
     - 2,337,273
     - 22e1b2f2158fcaaa
     - handoff-top
   * - rrc_top/rrc_top_typical.lib
     - 2,377,448
     - 65fe6e730b5bc804
     - handoff-top
   * - rrc_top/rrc_top_fast.lib
     - 2,367,615
     - 7e70b90ba9381aea
     - handoff-top
   * - flat_timing/func_slow.rpt
     - 46,904
     - 9e625c75347778bf
     - flat-timing
   * - flat_timing/func_fast.rpt
     - 39,581
     - 7d886beed9eb37c7
     - flat-timing
   * - flat_timing/shift_slow.rpt
     - 38,105
     - 2f6c369c1ef83850
     - flat-timing
   * - flat_timing/shift_fast.rpt
     - 37,718
     - da3cc67ef70a6360
     - flat-timing
   * - flat_timing/budgets_slow.rpt
     - 3,490
     - 0d24991f433dd383
     - flat-timing
   * - flat_timing/budgets_fast.rpt
     - 3,490
     - c09a6362e91a6301
     - flat-timing
   * - flat_timing/clock_slow.rpt
     - 1,797
     - 8af59e6b43f8b375
     - clock-tree
   * - flat_timing/clock_fast.rpt
     - 1,791
     - 8326c28b43cec589
     - clock-tree

The three extractions of each level are one extraction written under each corner's name, as sign-off writes them. The manifest of this run names flat-timing as the target of the two budget reports, which budgets-top writes among make signoff's own checks. The list was corrected after the run.

Open or unchecked
-----------------

- The block's drc row stays open, and with it the block's release (signoff/pending). The marker check and the slice's own drc stand in.
- The drc windows that no draw covered are unchecked: about 565 of the top's 960 and at least 78 of the slice's 198.
- Six mutants of the sign-off's draw survive (runs/function_04.rst). CI catches top 13 and 24 with tests that the sign-off's check does not count, and slice 12, 101, 109 and 110 stay listed.
- The block's own timing views and the typical corner of the slice's views were not compared with flat timing.
