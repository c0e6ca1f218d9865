Closure on the updated limits
=============================

The specification's limits changed at the RTL freeze. The slice's ceiling is now 15,200 cells, twice the 7,582 cells of its synthesis at 12 lanes, and each level has a die-area goal: at most 18,850 um2 for the slice and 94,000 um2 for the block. Both levels were signed off on these limits twice, each time with ``make signoff`` from a clean checkout and an empty build folder.

- make_signoff_03, commit 74f3097: the layouts of slice_route_04 and top_route_06 came out byte for byte again. slice_signoff_08 passed, top_signoff_08 ended OPEN on drc alone, and both goals were judged and met. The own checks (own_checks_04) gave the figures of own_checks_03.
- make_signoff_04, commit a0610db: the slice's timing views are now timed on sign-off's extraction instead of the router's (runs/timing_model_01.rst). The slice came out byte for byte as slice_route_04 again, and the top was routed once more on the new views (top_route_07). slice_signoff_09 passed and top_signoff_09 ended OPEN on drc alone. The own checks (own_checks_05) passed. The run took 21.3 minutes on 10 threads.

.. code-block:: text

   SIGNOFF PASS rrc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   size cells pass 7577 cells (at most 22800), buffers and ties aside; 15200 planned
   goals die_area_um2 pass 18745 (at most 18850)

   OPEN  drc          3 of 4 items passed, 914 s
           fail rule/M4.W.3: 9002 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 192 of the die's 960 windows; --seed draws others
   goals die_area_um2 pass 93568 (at most 94000)
   SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in these runs because they ran from clones outside the project's own folder, where the locked files cannot be reached. The signoff/ folder holds the locked limits unchanged, which the lock check of the release runs confirms (runs/release_1_0.rst).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top_signoff_07, own_checks_03
     - top_signoff_09, own_checks_05
   * - Top setup slack, every mode and corner (ps)
     - +41.2
     - +44.9
   * - Top hold slack (ps)
     - +15.0
     - +14.3
   * - Flat setup, flat hold (ps)
     - +33.3, +3.7
     - +33.3, +8.1
   * - Clock insertion from the block pin, SS (ps)
     - 382.4
     - 380.3
   * - Skew across both levels, SS and FF (ps)
     - 34.9, 40.1
     - 32.9, 41.2
   * - Top's static drop, VDD and VSS (%)
     - 0.75, 1.25
     - 0.92, 1.22
   * - Top's cells after routing
     - 22,459
     - 22,371
   * - Power on test=workload, TT (mW)
     - 264.98
     - 264.96
   * - Slowest view optimism against flat timing (ps)
     - 5.5
     - 2.7
   * - Die area, slice and block (um2)
     - 18,744.5, 93,567.7 (no goal)
     - 18,744.5, 93,567.7 (goals 18,850 and 94,000)

The slice's figures did not change: setup +38.0 ps, hold +11.4 ps, drop 0.55% and 0.52%, 9,145 cells after routing, 64.74 mW. The flat hold at FF, +3.7 ps on dec_app_data into a spine register before, is now +8.1 ps, since the top's tree is no longer balanced against slice latencies that the old views gave 4 ps too late. The top's VDD drop rose from 0.75% to 0.92% with the new tree, still under its 2.25%.

The top's drc markers
---------------------

``make check-drc-markers`` places the M4 pin shapes of the SRAM's LEF through the twelve SRAM placements of the slice's DEF and the four slice placements of the top's DEF (u_slice0 and u_slice1 in N, u_slice2 and u_slice3 in FN), 11,952 shapes in all, and fails on any marker of a judged rule that touches none of them. On top_signoff_09 it passed:

.. code-block:: text

   stock markers not judged: 188142 in 15 rules
   drc status open, the deck ran on 192 of 960 windows
   rule M4.W.3: 9002 markers, 9002 on SRAM M4 pins (VDD 4477, VSS 4525), 0 elsewhere
   on SRAM M4 pins by slice: u_slice0 2316, u_slice1 1950, u_slice2 3341, u_slice3 1395
   DRC MARKERS PASS: 9002 of 9002 judged markers on SRAM M4 pins, 0 elsewhere; deck ran on 192 of 960 windows

On its two bad inputs it failed, as ``make check-drc-markers-bad`` requires: a copy of four real markers with one moved 0.192 um off its pin (3 of 4 on pins, 1 elsewhere), and the top's placements with u_slice2 placed 2.16 um low (5,661 of 9,002 on pins, 3,341 elsewhere). Both bad-input runs are among make signoff's own checks.

The check shows that each marker touches an SRAM M4 pin shape, not that it comes from a VIA45 pad. The supply pins repeat every 0.384 um across the macro, so an M4 fault of the top's own wiring that lay over an SRAM's supply pins would still count as on a pin, and a slice placement off by a multiple of 0.384 um in y would pass. The floorplan check holds the slice placements to their exact positions.

Surviving mutants
-----------------

The six survivors (slice 12, 101, 109 and 110, top 13 and 24) got the further tests of runs/function_04.rst. Top 13 is caught by the four-state runs and the reset check from X, and top 24 by the spine's latency assertion. CI now patches both faults into a copy and requires those tests to fail there, and it runs the same tests on the RTL. The sign-off's check simulates two-state without assertions, so both still survive there. Slice 12 and 101 show only on dec_llr_data while its valid is low, which the specification allows to be X, and 109 and 110 only between words. Those four stay listed.

Clean-ups
---------

The top's drop analysis took about 300 typed feed points. signoff/bumps.py now writes them from the bump pitch (43.2 um), the pad (16 um) and the feed points a bump (4), on the M9 straps that it reads from the routed DEF (``make power-sources-top``). Its output equals the typed points in number and order, and the drop analysis gave the same figures to the last digit on the layout of top_signoff_07 (0.74571% VDD, 1.2451% VSS) and the same voltage files. On the released layout its output equals the block in signoff/rrc_top.toml again. It stopped with an error on a DEF without M9 straps, on the slice's DEF, on pitches of 40, 32.4 and 21.6 um, on a 24 um pad and on the horizontal M8 straps.

The slice and the top now share one scan swap script. Both levels built with it came out byte for byte as before (DEFs and chain files, compared with the build of make_signoff_03). The stitch scripts stay apart, since the slice cuts its chains by x and orders them by distance alone, while the top cuts by y and walks one clock gate's flops at a time. A merged stitch script reproduced the top but moved 1,225 of the slice's 1,750 flops to other chains.

make handoff writes a manifest (scripts/handoff_manifest.py). On a build without the block's timing views and the budget reports it stopped and named the six missing files.

Not run or not met
------------------

- The top's drc stays open as a 'tool:' row (signoff/pending), with the marker check and the slice's own drc standing in.
- The typical corner of the views and the block's own views were not compared with flat timing.
- A make signoff that was started on the shared build while trial scan scripts stood in the working tree picked those scripts up. It was stopped, its build was discarded, and nothing from it is recorded. Every run above was made from a clean clone.
