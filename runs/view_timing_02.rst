The top's ``det_llr_`` hold views against flat timing
=====================================================

Run make_signoff_14: ``make signoff THREADS=8`` on commit a7912fa, whose build is that of commit f7141d6, from an empty build folder on 2026-12-22. It took 54 minutes. Both levels passed sign-off (rrc_slice: 29 checks passed; rrc_top: 30 passed). Every own check up to the top's timing views passed, among them flat timing at SS and FF in both modes (setup +24.8 ps at SS, hold +11.3 ps at FF, func mode), the clock tree (each slice copy's mean register arrival +2.6 to +4.4 ps from the top's own at SS, -5.4 to -5.8 ps at FF, limit 10 ps), the slice clock check (within 3 ps) and its bad case, and the slice's views. The comparison of the top's views with flat timing (make model-timing-top) failed, and make stopped there, so the checks after it in make signoff did not run in this build:

.. code-block:: text

   det_llr_ inp     rrc_top   func slow hold  7.4   func typical hold  6.0   func fast hold  4.5
   pins with the largest optimism (view, flat slack in ps)
   func slow hold  det_llr_data[65]             10.4  (118.1, 107.7)
   FAIL: view optimistic by more than 5.0 ps: det_llr_ input rrc_top func slow hold: +7.4 ps
   FAIL: view optimistic by more than 5.0 ps: det_llr_ input rrc_top func typical hold: +6.0 ps
   MODEL TIMING FAIL

Shift mode read the same. Every other group was within 1.8 ps for hold and optimistic by at most 0.6 ps for setup.

Cause
-----

The cause is the one that run record view_timing_01 found on release 1.2, where the group reached 4.2 ps: the view gives each input pin its whole net as one lumped capacitance, and the driver outside is slower into it than into the resistive net in flat timing. The 81 ``det_llr_`` pins lie on the north edge, and the cell that each drives lay 45.6 to 109.2 um of routed wire away in the routed top (75.1 um the median). Every other input group's median was 2.3 to 4.1 um, except the scan_in pins (70.2 um, hold within 1.7 ps). The flow's port buffers came that far from their pins in global placement, 86.7 um on the mean and 143.8 um at most, since a buffer between a pin and its loads has the same wire length wherever it stands on the line between them.

Change
------

flow/rrc_top/port_cells.tcl, after global placement, puts each input port's single buffer or inverter on the core's edge beside its pin for the detailed placer to legalize, and keeps the pin's net from the repairs. Tried alone on the global placement of this build, it moved 483 cells, and every input pin's cell then lay within 2.6 um of its pin.

Build with the port cells
-------------------------

Run make_signoff_15, started on the change in the project's own folder, was stopped with the session that started it and gave no result. Run make_signoff_16 took a clean clone of commit 1c70441 with an empty build folder through ``make signoff THREADS=8`` on 2026-12-22 (27 minutes). The hook moved 483 cells, the farthest by 185.6 um. The slice passed sign-off again (29 passed). The top did not:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.00937 ns (at least 0), det_prior_ready to u_spine.g_prior_skid[9].u_gate.u_icg_copy6/ENA; 3 of 17230 endpoints miss, by 0.01931 ns in all
   FAIL  record       17 of 18 items passed
   SIGNOFF FAIL rrc_top (not signed off): 28 passed; failed: slack, record

The own checks did not run, since make stops at the top's sign-off. Every other check of the top passed, drc, lvs and the power figures among them (cell area 4,458.6 um2, 265.22 mW, wire length 364,590 um, hold +10.3 ps).

The failing paths run from det_prior_ready, on the north edge, through two AO21 gates and two BUFx3 repeaters to the clock gates of the prior skid entries across the spine. The new make setup-margin (run setup_margin_01) timed every setup endpoint within 60 ps at SS on the trial routes of the last repair and on the extraction of the routed top. Every class gained on the extraction, as the routes run about 15% long (run record clock_balance_01), except the det_prior_ready paths, which lost up to 17.8 ps:

.. code-block:: text

   setup at SS, routes of the last repair against the extraction, margin 0 ps
   class                            endpoints  near worst loss near worst loss   mean worst extracted
   input dec_llr_ready                     92    40            +9.7       -1.3  +21.0           +14.5
   input det_prior_ready                   30     2           -17.8      -17.8   +3.5           -11.7
   worst loss within 7 ps of the margin: -17.8 ps at u_spine.g_prior_skid[9].u_gate.u_icg_copy6/ENA (+6.1 on the routes, -11.7 extracted)

The two repeaters' nets came out 15 to 30% longer than routed (24.0 against 27.5 fF and 20.3 against 26.3 fF), where the other nets of the spine came out shorter. As a trial that was not committed, the top was built again with a setup margin of 18 ps in its repairs (top_try_01). Sign-off's slack check then passed with +31.1 ps of setup and +5.0 ps of hold (slack_02, ``signoff run --only slack``), and make setup-margin found no class losing (setup_margin_02).

Both builds held far more hold cells than make_signoff_14: 3,160 HB cells outside the spare clusters in make_signoff_16 and 3,187 in top_try_01, against 2,667. make hold-classes on top_try_01 (hold_classes_t01) put the growth in the top's register paths (276 cells against 116, the worst path -17.9 ps before repair on the trial routes, against +8.8), the ``pri_`` slice outputs (369 against 250), the scan shift paths (601 against 502) and the decoder inputs (935 against 841). None of these classes touches the moved cells. The new placement gave a different clock tree, on whose trial routes u_weight_update.count_total arrived 89 ps after count_pair at FF, but only 54 ps after it on the extraction, where the repaired path then held +75.2 ps. The trial routes' error on the top's tree (run record clock_balance_01) therefore decides the hold cells more than the cells' placement does, and a build's placement moves the count by hundreds.

Three builds of the same flow
-----------------------------

The port cells were then built in two more ways, each in a clean clone with an empty build folder and ``make signoff THREADS=8``, beside the build without them:

- make_signoff_17, commit 401380b: no port cells, and the ``det_llr_`` input hold listed in make model-timing-top as a miss judged against a bound of 10 ps. The flow's result is byte for byte that of f7141d6.
- make_signoff_18, commit 44df075: the ``det_llr_`` port cells alone moved after global placement (81 cells, the farthest by 141.5 um), and the repairs left free on the pin nets.
- top_try_02, then make_signoff_19 on commit 362bdcc: the same 81 cells moved once the clock tree is built and balanced, in flow/rrc_top/post_cts.tcl ahead of the repairs, and legalized there. The placement and the tree are then those of make_signoff_17.

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_17
     - make_signoff_18
     - top_try_02
   * - Sign-off, both levels
     - PASS
     - PASS
     - slack only: PASS
   * - HB cells outside the spare clusters
     - 2,667
     - 2,960
     - 2,784
   * - Top's standard-cell area (um2)
     - 4,424.0
     - 4,463.7
     - about 4,432 (from the router's design area)
   * - Top's setup and hold slack (ps)
     - +29.1, +11.8
     - +32.8, +13.4
     - +19.7, +11.7
   * - ``det_llr_`` input hold of the top's views against flat, SS, TT, FF (ps)
     - +7.4, +6.0, +4.5 (listed misses)
     - -0.2, -0.2, -0.1
     - -0.2, -0.1, -0.1
   * - Largest optimism of any other group (ps)
     - 1.8
     - 0.9
     - 0.8
   * - Own checks
     - all passed
     - all passed
     - views, hold classes and setup-margin only

make_signoff_18 cured the view but its new placement gave a new tree, on which the decoder inputs and the ``cnt_`` outputs of u_slice1 and u_slice3 took 168 and 139 more hold cells than in make_signoff_17. Moved after the tree, the cells keep that tree, and the view is as good. The 117 cells that top_try_02 holds more than make_signoff_17 are mostly decoder inputs (959 against 841), whose worst path before repair read -43.2 ps against -37.9 ps on the trial routes: the legalization beside the moved cells and the repair's own order move the repair's result even where the clock does not change.

make model-timing-top on make_signoff_17 with the ``det_llr_`` bound set to 6 ps, below the 7.4 ps that it measures, failed as it must (bound_bad_01):

.. code-block:: text

   FAIL: view optimistic by more than 5.0 ps: det_llr_ input rrc_top func slow hold: +7.4 ps, over its listed bound of 6.0 ps
   MODEL TIMING FAIL

Decision
--------

Release 1.3 is built from the flow of commit 362bdcc (release commit 26bbf81, which adds only the renewed sign-off record), with the ``det_llr_`` port cells moved after the tree: its views need no listing, and it keeps 253 fewer hold cells than release 1.2. make_signoff_17 had 117 fewer still, with a listed view. The listing with a bound of its own stays in make model-timing-top for later use, and no group is listed now.

Not done
--------

Moving the port cells of the other groups after the tree was not tried, since their cells lie a median of 2 to 4 um from their pins (scan_in apart, whose view reads within 1.7 ps). The setup margin of top_try_01 was not kept. The loss of the det_prior_ready paths in make_signoff_16 is a property of the spine's crowding, and another placement can bring it back: make setup-margin measures it.
