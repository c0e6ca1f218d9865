Clock balance at both corners
=============================

Release 1.2 balanced the top's slice branch to a slice insertion delay typed into the settings (SLICE_CLOCK_INSERTION = 193 ps), at SS only, in steps of one BUFx2_ASAP7_75t_R. At FF the slices' registers then arrived 17.5 to 18.8 ps before the top's own, and the cfg_clk registers 55 ps before. This record covers the changes that take the balance to the slice's own measurement and to both corners, and the runs that set and checked them. The method is described in the specification, section 'Clock balance'.

Runs
----

- balance_bad_r12: ``make clock-tree`` with the check of each copy's mean against the top's, on release 1.2's layouts and sign-off extractions (top_signoff_15, slice_signoff_15). It failed as it must, at FF.
- lvt_probe_01: the routed slice of release 1.2 in a scratch session, its 157 clock buffers swapped from RVT to LVT, the register arrivals read on the view extraction at SS and FF. A probe, not a layout.
- clock_estimate_01: the first build with the slice's LVT tree and the new balance (commit 3518f4c). The balance's trial-route means, with the leads of release 1.2 added back, against the means on the extraction of the routed top, read by the script that became ``make clock-leads``.
- own_checks_12: ``make signoff`` on the build of commit 5cfe5bc. Both levels signed off, and the clock-tree check failed at FF.
- own_checks_13: ``make signoff`` on the build of commit 7980a5b. Every check passed.
- clock_estimate_02: ``make clock-leads`` on the build of commit 7980a5b.
- make_signoff_14: ``make signoff`` on the build of commit f7141d6, whose leads are the mean of clock_estimate_02 and clock_estimate_03 (run record view_timing_02).
- route_ratio_01 and route_ratio_02, skew_15: trials on a scratch copy of the build, not adopted (see below).

Slice tree
----------

The slice built its tree from RVT buffers and the top from LVT buffers. From SS to FF the slice's insertion delay fell to 0.52 of its SS value, and the top's register tree to 0.63, so a branch balanced at SS came early at FF by about 18 ps. The delay cells that the balance can add scale by 0.45 to 0.55 themselves, so no chain of them can meet both corners once the trees differ that much. The probe lvt_probe_01 gave the slice's mean register arrival as 246.3 and 128.7 ps (SS, FF) with RVT buffers and 203.0 and 114.2 ps with LVT ones, from the input of the driving cell. The slice now builds its tree from LVT buffers (BUFx2 to BUFx16f) and keeps its logic RVT: LVT cells are barred in every stage but the clock tree's, and again before the repair that follows the tree. The rebuilt slice has 111 LVT cells, all in the clock tree, and 8,899 RVT logic cells, and its SLVT share is 0%.

Slice insertion
---------------

The slice's build writes clock_insertion.txt beside its views: the mean, earliest and latest register arrival after its clk pin, at SS and FF, for pin slews of 20 and 40 ps, on the extraction that its views are timed on (flow/rrc_slice/clock_insertion.tcl). The top interpolates at the slew that its tree gives each slice pin, and its clock stage is redone when the file's content changes. The file of the released slice reads:

.. code-block:: text

   # corner, pin slew, mean, earliest and latest register arrival (ps), registers
   slow 20 170.51 165.56 179.45 1750
   slow 40 175.01 170.08 183.86 1750
   fast 20 104.62 98.56 115.69 1750
   fast 40 106.86 100.81 117.91 1750

The first version read the arrivals with the constraints' 5% late derate in them. The balance then took the slices to be 8.6 ps (SS) and 5.3 ps (FF) later than they are, and own_checks_12 found the slices 9.3 to 10.3 ps before the top's registers at FF, over the limit. The measurement now takes the derates off, as the balance does for its own arrivals.

make check-slice-clock compares the insertion that the routed top's balance read (clock_balance.txt in the top's results) with the routed slice's file. Its tolerance is 3 ps, half the smallest step of the balance's cells at FF (a BUFx2_ASAP7_75t_L at the head of a chain, 6.4 ps), below which a different figure could not have changed the chain. make check-slice-clock-bad feeds it the top's record with every mean 17 ps late, the error of the hand-set figure that release 1.2's first build with spares carried (run record spares_01), and requires it to fail:

.. code-block:: text

   SLICE CLOCK FAIL: the top was balanced on a slice insertion more than 3 ps from the routed slice, or on other slews
   SLICE CLOCK BAD CASE PASS

Balance
-------

The balance reads every arrival without derates on the wires of a trial global route, the slow corner as the late arrival and the fast corner as the early one, so both corners come from one session. Each candidate cell is tried as the tail of the chain, driving the branch's loads, and at the head, driving another cell's input. The set of at most eight cells whose delays bring the worse corner nearest the target is inserted, and the chain is then changed a cell at a time on measured arrivals (each cell tried as every other candidate and taken out, each candidate tried at the head) until no change helps. The summed delays of a three-cell chain missed the measured ones by 10 ps, which the second step takes out.

The trial routes put every tree late against the extraction of the routed top, by a different amount for each. clock_estimate_01 gave the leads now set in flow/rrc_top/cts.mk:

.. list-table::
   :header-rows: 1

   * - Tree
     - Lead at SS (ps)
     - Lead at FF (ps)
     - clock_estimate_02, SS and FF (ps)
   * - the top's register tree
     - 34.0
     - 12.1
     - 37.1, 14.1
   * - slice branch, mean of the pairs
     - 3.8
     - -3.9
     - 8.0 and 7.7, -1.3 and -1.2
   * - cfg_clk tree
     - 4.0
     - -8.1
     - 3.2, -7.3

The routes run about 15% longer than the detailed routes that replace them (416,917 um of global route against 362,510 um routed in own_checks_12's build), and the clock nets carry as much more capacitance on them (37.6 against 31.3 fF on the first net under the register tap in release 1.2). The leads moved by up to 4 ps from one build to the next. Commit f7141d6 set them to the mean of clock_estimate_02 and clock_estimate_03 (REGISTERS 36.3 and 13.1 ps, SLICES 8.8 and -0.6 ps, CFG 3.5 and -7.3 ps), after own_checks_14 had found the slices 10.4 and 10.6 ps early at FF with the first leads.

Results
-------

Mean register arrival of each slice copy less that of the top's own clk registers, from make clock-tree on sign-off's extractions. The 1.2 column is release 1.2 (balance_bad_r12).

.. list-table::
   :header-rows: 1

   * - Copy
     - 1.2, SS (ps)
     - 1.2, FF (ps)
     - own_checks_13, SS (ps)
     - own_checks_13, FF (ps)
     - make_signoff_14, SS (ps)
     - make_signoff_14, FF (ps)
   * - u_slice0
     - +4.6
     - -18.0
     - +3.1
     - -5.6
     - +4.4
     - -5.4
   * - u_slice1
     - +5.7
     - -17.5
     - +0.9
     - -7.3
     - +2.8
     - -5.6
   * - u_slice2
     - +3.9
     - -18.8
     - +2.6
     - -6.1
     - +3.9
     - -5.8
   * - u_slice3
     - +5.0
     - -18.1
     - +0.7
     - -7.5
     - +2.6
     - -5.8

The top's own registers arrive at 367.2 ps (SS) and 227.9 ps (FF) on the mean in own_checks_13. The slice branch needs about 45 ps at SS and 28 ps at FF, a ratio of 0.63, and its cells give about half, so the chain lands a few ps late at SS and early at FF, which is the smallest difference that two or three cells of these delays allow. The cfg_clk tree needs about 280 ps at SS, which only a chain of HB4 cells gives, and lands 20.4 ps late at SS and 14.2 ps early at FF (387.6 against 367.2 ps, 213.7 against 227.9 ps). Its crossing paths carry 38 ps of hold uncertainty. In release 1.2 it came 23 ps early at SS and 55 ps early at FF.

make clock-tree now fails when a copy's mean lies more than 10 ps from the top's at either corner, and balance_bad_r12 shows it failing on release 1.2:

.. code-block:: text

   u_slice0 registers' mean -18.0 ps from the top's own, limit 10 ps
   ...
   FAIL: u_slice0 registers' mean -18.0 ps from the top's own, over 10 ps
   CLOCK TREE FAIL

Trials not adopted
------------------

- route_ratio_01 and route_ratio_02: every layer's resistance and capacitance on the global routes scaled by 0.85, the ratio of routed to globally routed length. The leads fell to between -5.2 and 11.1 ps, but the top kept as many HB cells (2,335 with the 14 ps margin and 2,354 with 11 ps, against 2,289 without the scaling), because the hold cells moved from the slice outputs to the clk inputs and the top's own paths.
- skew_15: the tree builder given -max_skew 15. Its tree was 14 ps wide but 27 ps later, and the top took 2,416 HB cells against 2,289.

Not checked
-----------

The balance was read at SS and FF only, not at TT. The leads are a property of the flow's estimates and are not checked by any make target, only measured by make clock-leads. The slice's insertion was measured on the view extraction with an ideal slew ramp at its pin, which own_checks_13 reads within 2 ps of flat timing in place.
