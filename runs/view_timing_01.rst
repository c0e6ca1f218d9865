Hand-off timing views against flat timing
=========================================

The hand-off gives chip integration a Liberty view of the block per corner (rrc_top_slow, rrc_top_typical, rrc_top_fast), and the top's sign-off reads the slice's three views. Until now only the slice's slow and fast views were compared with flat timing. This record covers the extension of the check to the slice's typical view and to all three views of the block, on the layouts of release 1.2.

Runs
----

All runs used a copy of the release 1.2 build (routed layouts, sign-off netlists and SS, TT and FF extractions of slice_signoff_15 and top_signoff_15, the views that the hand-off rules wrote from them) on 4 threads, with the check scripts of this change.

.. list-table::
   :header-rows: 1

   * - Run
     - Target
     - Sessions
     - Time
     - Verdict
   * - view_timing_r12_slice
     - make model-timing
     - 12 (model and flat, func and shift, SS, TT and FF)
     - 22 s
     - MODEL TIMING PASS
   * - view_timing_r12_top
     - make model-timing-top
     - 12 (flat and block, func and shift, SS, TT and FF)
     - 31 s
     - MODEL TIMING PASS
   * - view_timing_r12_bad
     - make model-timing-bad
     - 2 (flat and block, func, SS)
     - 5 s
     - MODEL TIMING BAD CASE PASS
   * - view_timing_r12_crpr
     - a flat session by hand, as in model-timing-top, with the common path credit on and then off
     - 2 (func, SS and FF)
     - -
     - figures only

The flat sessions of view_timing_r12_top agree with flat timing of run own_checks_11: setup +26.9 ps at SS and hold +10.3 ps at FF.

Method for the block's views
----------------------------

The block view is a wrapper module, rrc_top_view, written by the check from the port list of the block's final netlist. It holds one instance of the view, u_block, with every pin tied to a port of the same name, and no parasitics. It is read with the block's own constraints, so the driving cell on every input and the 4 fF on every output are those that the block assumes of chip integration.

The block's port budgets count from the register nearest the mean clock arrival, which exists only in the flat analysis. The flat session therefore reads the block's constraints first, picks the reference registers as sign-off does, and writes the constraints again with each reference pin replaced by that register's clock arrival. The timer takes the late arrival for input setup and output hold and the early one for input hold and output setup, and an output delay counts back from the capture edge. At SS, for example:

.. code-block:: text

   reference clk u_spine.g_app_entry[0].entry_data[306]$_DFF_P_/CLK early 334.5 late 391.0
   reference cfg_clk u_registers.init_weight[0]$_SDFFE_PP0P_/CLK early 318.7 late 368.1

The wrapper reads that copy, so both analyses count every budget from the same times. With the reference register, the timer credits an output path with the clock path that its register shares with the reference register. Once the reference is a number the view has no such path, so the flat session compares with that credit off. Run view_timing_r12_crpr measured the credit on the output groups at 13.2 to 41.6 ps at SS and 8.2 to 24.2 ps at FF, and found none on the input groups. The view is pessimistic on outputs by that much against the block's own figures.

Results
-------

The block's views, run view_timing_r12_top: view minus flat slack in ps for each port group, functional mode. A positive difference means that the view is optimistic.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``det_llr_`` inputs
     - -0.7
     - +4.2
     - -2.3
     - +3.4
     - -2.7
     - +2.7
   * - ``det_llr_`` output
     - -0.2
     - -0.4
     - -0.1
     - 0.0
     - -0.1
     - -0.1
   * - ``det_prior_`` input
     - -0.3
     - 0.0
     - -0.3
     - +0.1
     - -0.3
     - +0.2
   * - ``det_prior_`` outputs
     - -0.2
     - -0.3
     - -0.1
     - 0.0
     - -0.1
     - -0.3
   * - ``dec_llr_`` input
     - -0.1
     - -2.9
     - -0.1
     - -2.9
     - 0.0
     - -2.8
   * - ``dec_llr_`` outputs
     - -0.1
     - -0.4
     - 0.0
     - +0.1
     - 0.0
     - -0.1
   * - ``dec_app_`` inputs
     - 0.0
     - -0.2
     - -0.1
     - -0.1
     - -0.1
     - -0.1
   * - ``dec_app_`` output
     - -0.7
     - -0.1
     - -0.5
     - +0.1
     - -0.3
     - -0.1
   * - ``axi_`` inputs
     - 0.0
     - -0.1
     - 0.0
     - 0.0
     - +0.1
     - -0.1
   * - ``axi_`` outputs
     - -0.4
     - -0.4
     - -0.3
     - -0.2
     - -0.3
     - -0.1
   * - ``scan_`` inputs
     - -4.0
     - +1.6
     - -3.5
     - +1.8
     - -3.0
     - +0.2
   * - ``scan_`` outputs
     - -2.6
     - +0.4
     - -2.5
     - +0.9
     - -0.9
     - +0.6
   * - rst_n (listed)
     - +319.0
     - none
     - +239.2
     - none
     - +194.6
     - none
   * - cfg_rst_n (listed)
     - +312.0
     - none
     - +216.6
     - none
     - +161.9
     - none

Shift mode differed from this by at most 2.3 ps (``scan_`` output setup at TT, -0.2 ps), and its largest hold difference at FF was +2.2 ps.

The slice's views, run view_timing_r12_slice, largest difference over the port groups and the four placements, functional mode:

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Largest setup difference (ps)
     - Largest hold difference (ps)
   * - rrc_slice_slow
     - SS
     - +1.0, ``seq_`` inputs of u_slice3
     - +1.5, ``cmb_`` outputs of u_slice1
   * - rrc_slice_typical
     - TT
     - +1.1, ``scan_`` inputs of u_slice3
     - +1.5, ``cmb_`` outputs of u_slice1
   * - rrc_slice_fast
     - FF
     - +1.7, ``pri_`` outputs of u_slice3
     - +0.9, ``scan_`` outputs of u_slice2

Both modes were equal within 0.1 ps. The slow and fast figures equal those of the release build's own checks (own_checks_11), and the typical view gave inputs +0.3 to +1.1 ps for setup and -1.6 to -0.5 ps for hold, outputs -2.4 to +0.3 ps for setup and +0.8 to +1.5 ps for hold.

Causes
------

The ``det_llr_`` inputs are the only group near the limit. The view gives each input pin its whole net as a lumped capacitance, and the assumed BUFx4_ASAP7_75t_R driver is slower into it than into the resistive net flat. On det_llr_data[70] at SS the view's own hold arc matched flat timing to 0.1 ps, but the driver took 26.4 ps into 17.3 fF against 13.2 ps flat:

.. code-block:: text

   flat    17.3   67.5   13.2  347.7 v det_llr_data[70] (in)      slack 118.5
   view    17.3   55.4   26.4  360.9 v det_llr_data[70] (in)      slack 131.8

Single pins were up to 13.3 ps optimistic for hold at SS, 9.4 ps at TT and 7.1 ps at FF, the group 4.2 ps at most. A Liberty pin carries no resistance, so the views were left as they are, and Integration notes, section 'Timing model', asks for 14 ps of hold margin on those inputs through the view. The next largest single pin was the hold of scan_in[14], 4.1 ps at SS.

The reset inputs have no budget. The block's constraints bound each to its first synchronizer stage at 300 ps with the clock latency ignored, which a view can only give against its clock pin: its setup arc for rst_n is -275.5 ps at SS, the latency taken off. They are listed in the check (MODEL_TOP_LISTED) and reported but not judged. Their hold is false in the constraints, and the comparison requires that neither analysis times it.

Bad case
--------

``make model-timing-bad`` takes the block's slow view, makes every hold arc of the 337 ``dec_app_`` inputs 20 ps optimistic (tests/cases/optimistic_view.py), times it in func mode at SS and requires that the comparison fails on that group and no other. Run view_timing_r12_bad:

.. code-block:: text

   hold arcs of 337 dec_app_ pins 20 ps optimistic
   FAIL: view optimistic by more than 5.0 ps: dec_app_ input rrc_top func slow hold: +19.8 ps
   MODEL TIMING BAD CASE PASS

By hand, the check also failed with the fast view given as the slow one (the ``det_llr_`` inputs +111.7 ps for hold and outputs +275.8 ps for setup), and make stopped when the views folder had no view.

Not checked
-----------

- make signoff was not run as a whole. The three targets ran alone on the copied release build, so the rule that makes the block's views was not run here, and the copied views were used as the release made them.
- Per-pin differences are reported and not judged.
- The block's views are written with scan_en held at 0. In shift mode they agreed with flat timing at every port group, and no port was timed in one analysis only.
- Both analyses ran on the router's timer with the kit's libraries, not on the sign-off's own timer.
