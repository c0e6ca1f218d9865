Slice timing views against flat timing
======================================

The top's sign-off times the four slice copies on the slice's timing views. ``make model-timing`` times every port group of every copy twice through the same slice pins: once with each copy as the macro of its view, read as the sign-off reads it, and once flat, with the slice's netlist and extraction under each copy. Each view, mode and corner runs in a session of its own, with propagated clocks and the top's constraints. The flat session reads the constraints as the model session resolved them, so that the port budgets of both count from the same register (see below). The table of model minus flat slack goes to ``checks/model/compare.txt``. A positive difference means that the view is optimistic.

The runs used the top of top_route_06 with the extraction of top_signoff_07 and the slice of slice_route_04 with its sign-off extraction (equal to that of make_signoff_02 but for the date line). Run model_timing_01 read the views as the hand-off rules wrote them. Run model_timing_02 read views written in a scratch folder by the corrected rules below::

   make model-timing MODEL_VIEWS=<views> CHECKS_DIR=<scratch> \
     TOP_SIGNOFF_OUT=<top_signoff_07> SLICE_SIGNOFF_OUT=<slice sign-off>

The model sessions agree with top_signoff_07 on the top's worst paths, which do not cross a slice pin: setup +40.4 ps at SS in func mode (sign-off +41.2), hold +15.0 ps at FF (+15.0), setup +252.0 ps at SS in shift mode (+252.0).

Results
-------

Largest difference over the four copies, model minus flat in ps, func mode. Shift mode gave the same figures within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - SS setup, before / after
     - SS hold
     - FF setup
     - FF hold
   * - seq\_ input
     - +2.2 / +1.5
     - -2.8 / -2.3
     - +1.5 / +1.5
     - -1.9 / -1.6
   * - cap\_ input
     - +2.1 / +1.5
     - -2.8 / -2.3
     - +1.2 / +1.4
     - -1.5 / -1.6
   * - pri\_ input
     - +1.4 / +1.5
     - -1.5 / -2.0
     - +0.8 / +1.5
     - -0.8 / -1.4
   * - pri\_ output
     - -4.4 / -2.8
     - +4.1 / +1.8
     - -2.0 / -2.0
     - +1.4 / +1.3
   * - cmb\_ output
     - -6.3 / -2.7
     - +5.5 / +2.0
     - -3.2 / -2.0
     - +2.9 / +1.7
   * - app\_ input
     - +2.3 / +1.5
     - -3.1 / -2.4
     - +1.6 / +1.5
     - -1.9 / -1.7
   * - wgt\_ input
     - +2.1 / +1.4
     - -0.9 / -2.1
     - +1.4 / +1.3
     - -0.9 / -1.6
   * - cnt\_ output
     - -7.3 / -2.8
     - +4.3 / +1.7
     - -2.6 / -1.8
     - +2.6 / +1.5
   * - rst_n input
     - +2.9 / +1.5
     - -2.2 / -2.0
     - +1.6 / +1.5
     - -1.8 / -1.5
   * - scan\_ input
     - +2.5 / +1.5
     - -2.9 / -1.8
     - +2.0 / +1.8
     - -2.0 / -1.7
   * - scan\_ output
     - -4.3 / -2.4
     - +3.4 / +2.1
     - -0.2 / +0.3
     - +2.6 / +2.1

Over all groups and copies the differences spanned -8.0 to +5.5 ps before and -3.3 to +2.1 ps after. Single pins were up to 7.7 ps optimistic before (hold of u_slice0/pri_data[4] at SS, 271.7 ps against 264.0 flat) and 2.8 ps after.

Cause and fix
-------------

The views were written from the router's own extraction of the slice, while sign-off and flat timing use OpenROAD's extraction with the platform's rules and via resistances. The router's extraction gives the slice's 10,526 nets 14.18 pF against 13.34 pF, about 6% more, so the view's clock-to-output arcs were late. On the slice alone, with a 30 ps clock edge and 5.65 fF on cmb_data[39], the early arrival at the pin was 353.2 ps on the router's extraction and 348.8 ps on sign-off's, and the view gave 352.5 ps in place. The outputs' hold was optimistic by up to 5.5 ps (cmb\_ of u_slice0 and u_slice2) and their setup pessimistic by up to 8.0 ps.

The hand-off rules now extract the routed slice from its DEF with OpenROAD, the platform's rules and the via resistances of its RC settings (``flow/scripts/extract.tcl``, which the block's views use too), and time every view on that extraction. The extraction is equal to the slice's sign-off extraction but for the header. The abstract, the view script and the constraints are unchanged.

The 1 to 2 ps that remain follow the direction of the pins. Inputs are up to 1.8 ps optimistic for setup and pessimistic for hold, outputs up to 2.1 ps optimistic for hold and pessimistic for setup. Both follow from a clock that reaches the view's pin later than the slice's first clock buffer in flat timing. The view hands the top's clock net the slice's clock pin as a lumped 12.1 fF, and in the traced path the top's last clock buffer before u_slice0 was 1.3 ps slower with the view than flat.

Port paths and their reference register
---------------------------------------

The scan\_ groups run between slice pins and top ports. The top's port budgets count from the mean clock arrival at the registers, and the timer picks the register nearest that mean as the reference. With the views, the slices' registers are hidden and a top register is picked. Flat, a register inside u_slice1 is picked. With the top's own constraints in both analyses, the scan\_ figures differed by -19.1 to +11.8 ps. Scan\_ input hold at FF, for example, read 9.4 to 10.0 ps better with the views. This is a property of the constraints, not of the views, so the check gives both analyses the same resolved budgets. Flat timing (``make flat-timing``) keeps judging the assembly with its own reference. The other groups came out the same either way.

Checked and not a cause
-----------------------

- The view's tables are nominal, and the top derates them once. The table gives 372.5 ps for the arc above, the slice alone without derates 371.8 ps, and the derated slice 353.2 ps, 0.95 times as much.
- Views written with and without the outputs' 4 fF load of the view constraints were equal byte for byte.
- Each view is written in a session of its own, and the slow and fast views differ from flat timing alike, so no corner is mixed into another.

The check
---------

``make model-timing`` fails when any group is more than 5 ps optimistic (MODEL_TOLERANCE), when a session fails, when a group or a report is missing, when a report holds a line it does not know, and when a pin is timed in one view only. It failed on the views as built (cmb\_ hold +5.5 ps) and passed on the corrected views. It also failed on a views folder without views, on a fast view given as the slow one (230.1 ps optimistic for setup at SS), and on reports with a group line removed or a foreign line added.

On a layout that was briefly rebuilt with trial scan scripts and then discarded, the views as built were 5.3 ps optimistic (pri\_ and cmb\_ hold at SS, run model_timing_03) and the corrected views 1.3 ps (model_timing_04).

Final layouts
-------------

The corrected view rules then went into the flow, and ``make signoff`` rebuilt both levels from a clean checkout of commit a0610db (run make_signoff_04). The slice came out byte for byte as slice_route_04. The top, whose clock tree is balanced to the latency that the views give, was routed again (top_route_07) and signed off as top_signoff_09. ``make model-timing`` on those layouts, their sign-off extractions and the views of the new rules passed (run model_timing_05):

.. code-block:: text

   largest optimism of the view
   func slow setup        1.5 ps
   func slow hold         2.7 ps
   func fast setup        1.6 ps
   func fast hold         2.1 ps
   shift slow setup       1.5 ps
   shift slow hold        2.7 ps
   shift fast setup       1.6 ps
   shift fast hold        2.1 ps
   MODEL TIMING PASS

The release run (own_checks_06 of release 1.0, on the same layouts) gave the same table. Its functional mode, view minus flat slack in ps for each group and copy, reads as follows (shift mode is equal within 0.1 ps):

.. code-block:: text

   group      copy      SS setup  SS hold FF setup  FF hold
   seq_ inp   u_slice0       1.5     -2.4      1.4     -1.7
   seq_ inp   u_slice1       1.4     -2.4      1.4     -1.6
   seq_ inp   u_slice2       1.4     -2.4      1.4     -1.8
   seq_ inp   u_slice3       1.5     -2.3      1.4     -1.8
   cap_ inp   u_slice0       1.3     -2.3      1.4     -1.7
   cap_ inp   u_slice1       1.3     -2.3      1.3     -1.6
   cap_ inp   u_slice2       1.3     -2.3      1.3     -1.8
   cap_ inp   u_slice3       1.5     -2.3      1.5     -1.7
   pri_ inp   u_slice0       1.5     -2.0      1.5     -1.5
   pri_ inp   u_slice1       1.3     -1.9      1.2     -1.3
   pri_ inp   u_slice2       0.7     -2.0      0.9     -1.5
   pri_ inp   u_slice3       1.5     -2.0      1.5     -1.4
   pri_ out   u_slice0      -2.9      2.1     -1.7      1.3
   pri_ out   u_slice1      -2.9      1.5     -2.2      1.3
   pri_ out   u_slice2      -2.9      1.6     -1.9      1.2
   pri_ out   u_slice3      -3.7      1.8     -2.0      1.4
   cmb_ out   u_slice0      -2.8      1.5     -2.0      1.0
   cmb_ out   u_slice1      -2.8      1.6     -2.1      1.1
   cmb_ out   u_slice2      -2.8      1.6     -2.2      1.2
   cmb_ out   u_slice3      -3.1      1.6     -2.3      1.7
   app_ inp   u_slice0       1.5     -2.4      1.4     -1.8
   app_ inp   u_slice1       1.5     -2.4      1.4     -1.7
   app_ inp   u_slice2       1.5     -2.4      1.5     -1.8
   app_ inp   u_slice3       1.5     -2.3      1.5     -1.8
   wgt_ inp   u_slice0       1.2     -2.1      1.2     -1.6
   wgt_ inp   u_slice1       1.2     -2.2      1.2     -1.5
   wgt_ inp   u_slice2       1.1     -2.1      1.3     -1.6
   wgt_ inp   u_slice3       1.2     -2.2      1.3     -1.7
   cnt_ out   u_slice0      -2.8      1.5     -2.1      1.5
   cnt_ out   u_slice1      -3.6      1.7     -2.4      1.5
   cnt_ out   u_slice2      -2.7      1.5     -2.1      1.5
   cnt_ out   u_slice3      -3.5      1.7     -2.5      1.4
   rst_n inp  u_slice0       1.4     -2.3      1.5     -1.8
   rst_n inp  u_slice1       1.1     -2.1      1.1     -1.5
   rst_n inp  u_slice2       1.1     -2.0      1.0     -1.6
   rst_n inp  u_slice3       1.0     -2.1      1.1     -1.6
   scan_ inp  u_slice0       1.5     -2.4      1.5     -1.8
   scan_ inp  u_slice1       1.5     -2.9      1.5     -1.7
   scan_ inp  u_slice2       1.5     -2.6      1.5     -1.9
   scan_ inp  u_slice3       1.5     -2.3      1.6     -1.8
   scan_ out  u_slice0      -2.8      2.7     -1.1      2.1
   scan_ out  u_slice1      -2.6      1.5     -2.2      1.4
   scan_ out  u_slice2      -4.0      1.9      0.7      1.8
   scan_ out  u_slice3      -3.2      1.5     -0.7      1.4

The largest single figure is 2.8 ps of hold on u_slice2/cmb_data[5] and [10] at SS. Flat hold at FF rose from +3.7 ps (own_checks_03) to +8.1 ps (own_checks_05), since the top's tree no longer balances against slice latencies that were 4 ps too late. The check now runs among make signoff's own checks.

Not checked
-----------

The typical corner was not compared. Both analyses ran on the router's timer with the kit's unchanged libraries, not on the sign-off's own timer and its edited clock-gate library. The model sessions' totals still agree with top_signoff_07 to 0.8 ps. The block's own views are written on the same extraction as the slice's now, but they were not compared with flat timing.
