Final sign-off of the slice
===========================

The slice was rebuilt on RTL b3a0705 with the rebudgeted constraints (cmb\_ outputs held 20 ps, see 'Slice port budgets') and the abstract whose supply pins are cut at the top's M7 crossings (run slice_route_03), and its drop analysis is fed at those crossings. The sign-off command passed every check in slice_signoff_03, again with ``--record`` in slice_signoff_04, and in slice_signoff_05 once its bench, coverage and mutant checks ran all eleven testbench runs::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x64
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 100 points of power.sources; VSS at the 90 points of power.sources
   figures: ... synth_cells=7582 cell_area_um2=1381.4 power_mw=64.714 period_ns=0.889 setup_slack_ns=0.031089 hold_slack_ns=0.010436 ...
   SIGNOFF PASS rrc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_signoff_02
     - slice_signoff_05
     - Limit
   * - Setup slack, every mode and corner (ps)
     - +31.7
     - +31.1
     - 0
   * - Hold slack (ps)
     - +10.5
     - +10.4
     - 0
   * - Static drop VDD, VSS (%)
     - 0.49, 0.56 (feed points of an earlier strap pattern)
     - 0.55, 0.52 (the top's crossings)
     - 0.75
   * - Cell area (um2)
     - 1,380.3
     - 1,381.4
     -
   * - Mutants caught, all and control
     - not recorded at this level
     - 29 of 30, 17 of 20
     - 85%, 70%

With the -min of -20 ps on the cmb\_ outputs the slice grew by 1.1 um2 of cell area and lost 0.1 ps of hold slack. The slice's insertion delay from its clock pin is 249.6 to 267.4 ps at SS against 350 ps, and no cell is SLVT (``make clock-latency-slice slvt-slice``).

Not checked
-----------

drc ran on 40 of the slice's 198 windows. The SRAMs are timed by their typical view with a 10% derate.
