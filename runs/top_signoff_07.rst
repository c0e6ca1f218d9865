Sign-off after the RTL freeze
=============================

The RTL change of commit 3051fcd (the core's toggles cleared from a flag of the register file, see the record of the reset overlap) touched only the top. The top was rebuilt on the slice of slice_route_03 (run top_route_05), and the slice was signed off again with the new testbench (slice_signoff_06, SIGNOFF PASS). The top's sign-off (top_signoff_06) passed its timing, drop and layout checks and was stopped during drc, because flat timing of the assembly showed the cmb\_ outputs of one copy 1.8 ps over their -max and another 2.5 ps under their -min ('Slice port budgets', section 'Check on the final assembly'). The cmb\_ budgets moved to 580 ps and -35 ps, the slice was rebuilt (slice_route_04), and both levels were signed off with ``--record`` (slice_signoff_07, top_signoff_07). These are the final runs of the first pass.

.. code-block:: text

   SIGNOFF PASS rrc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=7582 cell_area_um2=1378.2 power_mw=64.74 setup_slack_ns=0.037961 hold_slack_ns=0.011369 ...

   OPEN  drc          3 of 4 items passed, 760 s
           fail rule/M4.W.3: 9002 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
   figures: ... synth_cells=15732 cell_area_um2=4397.3 power_mw=264.98 setup_slack_ns=0.041245 hold_slack_ns=0.014977 ...
   SIGNOFF OPEN rrc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (slice_signoff_07)
     - Top (top_signoff_07)
     - Limit
   * - Setup slack, every mode and corner (ps)
     - +38.0
     - +41.2
     - 0
   * - Hold slack (ps)
     - +11.4
     - +15.0
     - 0
   * - Static drop VDD, VSS (%)
     - 0.55, 0.52
     - 0.75, 1.25
     - 0.75 slice, 2.25 top
   * - Power on test=workload, TT (mW)
     - 64.74
     - 264.98
     -
   * - Cells at synthesis, after routing
     - 7,582, 9,145
     - 15,732, 22,459
     -
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 28 of 30, 20 of 20
     - 85%, 70%
   * - Lines and branches covered
     - 100%, 100%
     - 100%, 100%
     - 90%

The top's tree now balances the slices without delay buffers on their branch (0 buffers, against 1 on the upper pair before), and the top's hold repair took 63 buffers after the tree and 216 at global route. Global routing left 73 tracks of overflow after repair, and the router cleared them with no violation.

Own checks on the final assembly
--------------------------------

Run own_checks_03, on the routed netlists of both levels and the extraction of their sign-off runs (commands as in own_checks_02, all passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Flat setup, func / shift, SS (ps)
     - +33.3 / +252.0
     - 0
   * - Flat hold, func / shift, FF (ps)
     - +3.7 / +3.7
     - 0
   * - Insertion from the block pin, SS (ps)
     - 382.4
     - 595
   * - Top share to the slice pins, SS (ps)
     - 151.0 to 152.0
     - 225 planned
   * - Clock edge at the slice pins, SS (ps)
     - 40.9 to 41.8
     - 60 assumed by the slice
   * - Insertion inside a slice, in place at SS / own pin at SS (ps)
     - 114.1 to 214.8 / 257.8 to 276.4
     - 350
   * - Skew over 15,038 registers, SS / FF (ps)
     - 34.9 / 40.1
     - 100
   * - SLVT share, slice / top
     - 0% / 0%
     - 35%
   * - Scan shift, slice / top
     - 4 / 21 chains clean
     - no mismatch
   * - Control outputs after reset from X, RTL / slice / top
     - none unknown
     - none unknown
   * - Top floorplan and chains
     - 0 checks failed
     - none

The slice's clock pins see a slower edge than before (41 ps against 19 ps), since no buffer now drives the slices' branch near their pins. It stays inside the 60 ps that the slice's constraints assume.

From a clean checkout
---------------------

``make signoff THREADS=14`` on a fresh clone of the final commit with an empty build folder rebuilt both levels in 20.7 minutes, with both final DEFs byte for byte those of slice_route_04 and top_route_06, and gave the same verdicts (slice SIGNOFF PASS, top SIGNOFF OPEN on drc alone) and the same own-check results (run make_signoff_02).

Not checked
-----------

drc ran on 192 of the top's 960 windows and 40 of the slice's 198. Flat hold at the fast corner keeps only 3.7 ps on its worst path (dec_app_data[329] into a spine input register), which is positive but smaller than the 20 ps that the top's repair keeps in its own view.
