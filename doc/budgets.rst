Slice port budgets
==================

rrc_slice is hardened once and placed four times, so one set of port budgets in the slice's functional constraints serves every copy. A budget is the time that the top takes outside the slice, counted from the mean clock arrival at the registers of that copy, as the slice's constraints count it. The -max of an input is the latest arrival of its data at the slice pin, and the -max of an output is the time that the top still needs after the pin. The -min of each is the earliest such time. The first set gave every port 60% of the period (533.4 ps) with a -min of 0. This record sets the budgets again from flat timing of the first full assembly.

Method
------

The routed top was timed flat with four instances of the routed slice, each linked to the slice's final netlist and annotated with the slice's extraction under its instance path, and the top annotated with its own extraction. Both netlists and extractions come from the sign-off runs of the two levels. Setup was read at the slow corner (SS) and hold at the fast corner (FF), in the functional mode, with the 5% derates and the clock uncertainties of the top's constraints (``make flat-timing``, ``make budgets-top``).

For each copy and port group, need is the least -max that covers what the top takes at the slow corner, and allow is the largest -min that the top allows at the fast corner. A budget is safe in a copy when its -max is at least the need and its -min at most the allow. The rules for the one set of all four copies are:

- -max stays at 533.4 ps unless the largest need over the four copies comes within 5% of the period (44.5 ps) of it. The slice's port paths are registered and short, so a -max below 533.4 ps would take margin from the top and give the slice nothing it uses.
- -min stays at 0 unless the smallest allow over the four copies falls below 10 ps, the hold margin of each level's repair. It then moves to that allow less 10 ps, rounded down to 5 ps.

Before the rebudget
-------------------

Assembly of run top_route_03 (top flow of commit 30fb71d) with the slice of run slice_route_02. Worst flat slack through each port group (ps, setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - ``seq_`` in
     - 476.4 / 64.9
     - 339.2 / 88.0
     - 468.4 / 65.4
     - 422.6 / 89.5
   * - ``cap_`` in
     - 444.6 / 81.5
     - 419.2 / 96.5
     - 432.0 / 84.5
     - 299.5 / 97.2
   * - ``pri_`` in
     - 400.2 / 91.7
     - 355.5 / 96.6
     - 419.2 / 87.9
     - 364.6 / 97.9
   * - ``pri_`` out
     - 261.2 / 102.9
     - 466.2 / 72.6
     - 386.0 / 99.5
     - 464.6 / 77.4
   * - ``cmb_`` out
     - 192.2 / 82.7
     - 327.2 / 52.0
     - 281.9 / 111.7
     - 386.6 / 47.7
   * - ``app_`` in
     - 166.2 / 166.6
     - 248.3 / 104.7
     - 157.5 / 173.3
     - 280.6 / 110.9
   * - ``wgt_`` in
     - 484.3 / 68.5
     - 379.1 / 90.1
     - 487.3 / 67.0
     - 356.2 / 91.8
   * - ``cnt_`` out
     - 284.2 / 115.9
     - 385.8 / 95.1
     - 270.2 / 110.8
     - 405.6 / 94.3

Need and allow of each copy (ps):

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - ``seq_`` in
     - 175.0 / 27.4
     - 324.0 / 47.2
     - 179.0 / 27.5
     - 229.6 / 46.8
   * - ``cap_`` in
     - 174.2 / 32.1
     - 205.8 / 47.2
     - 192.0 / 30.9
     - 304.3 / 47.1
   * - ``pri_`` in
     - 237.7 / 44.7
     - 262.7 / 51.7
     - 193.4 / 45.6
     - 253.9 / 53.1
   * - ``pri_`` out
     - 398.6 / 52.2
     - 216.4 / 23.0
     - 309.9 / 44.2
     - 217.5 / 25.1
   * - ``cmb_`` out
     - 478.2 / 30.8
     - 340.8 / -1.0
     - 408.4 / 59.3
     - 277.2 / -9.6
   * - ``app_`` in
     - 455.2 / 91.3
     - 385.1 / 47.0
     - 461.9 / 107.9
     - 340.9 / 53.7
   * - ``wgt_`` in
     - 160.1 / 31.9
     - 280.5 / 50.4
     - 163.7 / 32.1
     - 295.2 / 50.9
   * - ``cnt_`` out
     - 383.7 / 71.3
     - 303.9 / 40.1
     - 388.6 / 68.5
     - 291.3 / 36.3

The upper copies (u_slice0, u_slice2) need the most time on their decoder side, because their cmb\_ outputs and app\_ inputs run the length of the spine to and from the south strip. cmb\_ out of u_slice0 needs 478.2 ps, which leaves the top 55 ps of the 533.4 ps budget, and no other group comes nearer. The lower copies (u_slice1, u_slice3) allow the least hold: the spine registers that take their combined words stand beside their pins and want the words held up to 9.6 ps past the copies' mean clock arrival, which a -min of 0 does not promise.

Change
------

One budget moved: cmb\_ out -min from 0 to -20 ps (smallest allow -9.6 ps, less 10 ps). Every other group keeps 533.4 ps and 0. The slice constraints now read::

   set_output_delay {*}$outside -min 0 [get_ports cnt_count*]
   set_output_delay {*}$outside -min -20 [get_ports cmb_*]

and the slice's sign-off configuration carried the same figure for the cmb\_ ports (output_ns = [-0.020, 0.5334]) until the check on the final assembly below. The slice was rebuilt with it (slice_route_03) and passed its whole sign-off (slice_signoff_03, hold +10.4 ps). The top was rebuilt on the new slice with 20 ps of hold margin (top_route_04), for the reason given in that run's record.

After the rebudget
------------------

Assembly of run top_route_04 with the slice of run slice_route_03. Worst flat slack through each port group (ps, setup at SS / hold at FF):

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - ``seq_`` in
     - 453.4 / 77.1
     - 394.9 / 93.5
     - 451.2 / 78.0
     - 429.6 / 100.8
   * - ``cap_`` in
     - 459.7 / 82.3
     - 421.5 / 100.5
     - 392.6 / 83.8
     - 349.5 / 101.6
   * - ``pri_`` in
     - 393.2 / 93.6
     - 237.6 / 96.8
     - 394.1 / 88.5
     - 365.4 / 99.3
   * - ``pri_`` out
     - 238.3 / 89.3
     - 457.5 / 82.5
     - 416.9 / 88.6
     - 456.8 / 82.8
   * - ``cmb_`` out
     - 189.2 / 88.5
     - 406.9 / 55.6
     - 251.4 / 100.4
     - 404.3 / 54.5
   * - ``app_`` in
     - 166.3 / 160.6
     - 294.7 / 106.8
     - 127.7 / 149.5
     - 270.4 / 103.5
   * - ``wgt_`` in
     - 469.0 / 78.2
     - 369.9 / 93.6
     - 457.8 / 77.7
     - 375.7 / 95.3
   * - ``cnt_`` out
     - 298.6 / 111.3
     - 459.1 / 72.2
     - 325.6 / 94.7
     - 454.1 / 65.6

The largest need is now 490.2 ps (app\_ in, u_slice2) and 490.1 ps (cmb\_ out, u_slice0), 43 ps inside 533.4 ps. The smallest allow is -8.3 ps (cmb\_ out, u_slice3), inside the new -20 ps, and 11.3 ps (cnt\_ out, u_slice1) for every other group, above the -min of 0. Flat timing passes every path in both modes at both corners.

Check on the final assembly
---------------------------

The RTL change of commit 3051fcd moved the top's placement, and flat timing of the next assembly (run top_route_05, with the slice of slice_route_03) was held to the set above. The cmb\_ outputs of u_slice0 then needed 535.2 ps, 1.8 ps over 533.4 ps, and those of u_slice3 allowed -22.5 ps, 2.5 ps under -20 ps. Flat timing still passed through them (158.6 ps setup, 42.6 ps hold), but the budget no longer covered the top. The same rules applied to that assembly moved the cmb\_ outputs to a -max of 580 ps and a -min of -35 ps, and nothing else:

.. code-block:: tcl

   set_output_delay {*}$outside -max 580 [get_ports cmb_*]
   set_output_delay {*}$outside -min -35 [get_ports cmb_*]

The slice was rebuilt with it (slice_route_04) and passed its whole sign-off (setup +38.0 ps, hold +11.4 ps). On the assembly built on it (top_route_06), the largest need and the smallest allow of each group over the four copies are:

.. list-table::
   :header-rows: 1

   * - Group
     - Largest need (ps)
     - Smallest allow (ps)
     - Budget -max / -min (ps)
     - Worst flat setup / hold (ps)
   * - ``seq_`` in
     - 267.6
     - 50.5
     - 533.4 / 0
     - 406.0 / 82.5
   * - ``cap_`` in
     - 230.8
     - 54.7
     - 533.4 / 0
     - 449.8 / 89.0
   * - ``pri_`` in
     - 280.7
     - 56.7
     - 533.4 / 0
     - 386.1 / 84.8
   * - ``pri_`` out
     - 376.0
     - 29.6
     - 533.4 / 0
     - 316.6 / 75.2
   * - ``cmb_`` out
     - 496.3
     - -33.2
     - 580 / -35
     - 173.1 / 42.5
   * - ``app_`` in
     - 487.5
     - 54.1
     - 533.4 / 0
     - 161.5 / 100.5
   * - ``wgt_`` in
     - 244.2
     - 56.5
     - 533.4 / 0
     - 417.7 / 89.7
   * - ``cnt_`` out
     - 318.0
     - 15.3
     - 533.4 / 0
     - 330.2 / 67.1

Every budget covers the top in all four copies. The cmb\_ hold budget does so by 1.8 ps only: in this assembly the slices' registers arrive 21 ps before the top's at the fast corner, against 15 ps in top_route_05, so the spine registers beside the lower copies want the words held longer. Flat hold through the group keeps 42.5 ps.

Not covered
-----------

The shift mode was not rebudgeted, since its 10 ns period leaves every group with several ns. rst_n and the scan ports keep the common budget. The SRAMs inside the slice are timed by their typical view with a 10% derate, so slacks on paths through them are estimates, but no port group's worst path passes through a macro. The before and after assemblies differ in the top's layout as well, so the change of a group's slack is not due to its budget alone.
