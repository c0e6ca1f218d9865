First routed slice and its supply drop
======================================

The placement of slice_place_01 (RTL 0002ed9) was taken through the clock tree, timing repair at both corners, global and detailed routing, fill cells and the GDS merge, then through a whole sign-off run. The flow reached a clean route in under two minutes at four threads. Sign-off failed on the static drop, on gate simulation and on its missing record.

Clock tree
----------

The twelve macro clock pins leave the clock net before the tree is built, because the tree builder would give them a tree of their own, and are hung on the register tree once it stands. Each macro gets a strong buffer beside a tree net above its nearest ungated leaf buffer, which drives the long wire out to the macro, and a second buffer at its clock pin. After the tree, the functional constraints are read again with ``clock_tree_built`` set, so that the port budgets count from the mean register arrival, and setup and hold are repaired at the slow and fast corners with 10 ps of hold in hand.

The tree has 1,750 register sinks, 111 leaf buffers and five levels. Sign-off measured the skew of the 310 port registers at 38.9 ps at SS against the limit of 44.45 ps (5% of the period), and a clock pin slew of at most 26.9 ps at TT against 60 ps.

Clock edge at the slice pin
---------------------------

Sign-off asks for a driving cell on every input, the clock included, and it must be the specification's BUFx4. A driving cell hides any ``set_input_transition`` on the same port, whatever the order of the two commands (tried both ways). The 60 ps edge at the buffer's input gave only 37.7 ps at the pin, because the pin's own load is 6.9 fF. The constraints now also set 6 fF of the top's wire (about 35 um) on the clock port, which gives the pin 57.8 ps rising and 60.4 ps falling at SS. The extra load adds 11 ps of source delay that every clock path shares.

Supply drop
-----------

::

    FAIL  ir           0 of 2 items passed, 689 s
            fail drop/VDD: 1.1349 % (at most 0.75), 7.94 mV at g_store[1].g_bank[2].u_sram.u_macro (52.424, 66.528)
            fail drop/VSS: 1.4216 % (at most 0.75), 9.95 mV at g_store[0].g_bank[0].u_sram.u_macro (9.224, 22.944)

The drop is fed at 100 points a rail, where the top's M7 straps (10.8 um pitch) cross the slice's M6 straps. Every macro showed about the same drop, and the largest currents ran in the vias from M5 to M6 above the macros (1.58 mA in one stack). Each macro draws 2 mW through only three M5 straps of 0.12 um, at a 5.4 um pitch, over its M4 supply pins. The grid was redone on the routed database with other straps over the macros and the drop run again on the same placement:

.. list-table::
   :header-rows: 1

   * - M5 straps over the macros
     - VDD drop (%)
     - VSS drop (%)
   * - 0.12 um at 5.4 um (before)
     - 1.13
     - 1.42
   * - 0.12 um at 2.7 um
     - 0.83
     - 0.94
   * - 0.216 um at 2.7 um
     - 0.62
     - 0.75
   * - 0.312 um at 2.7 um
     - 0.63
     - 0.69
   * - 0.312 um at 1.8 um (chosen)
     - 0.56
     - 0.56

Wider M6 straps (0.576 um) made the VDD drop worse (3.7% to 5.0%), which was not examined further, so they stay at 0.288 um. With the chosen macro straps the routed slice passed ``ir`` in sign-off at 0.56% on both rails, against the slice's share of 0.75%.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - Macro straps widened, clock pin loaded
   * - Setup slack, sign-off (ps)
     - +20.5
     - +24.4
   * - Hold slack, sign-off (ps)
     - +9.7
     - +4.1
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Cell area, no fill or taps (um2)
     - 1,391.8
     - 1,429.9
   * - Static drop VDD, VSS (%)
     - 1.13, 1.42
     - 0.56, 0.56
   * - Hold buffers
     - 714
     - 1,147

Gate simulation failed in both runs, on the synthesized netlist as on the routed one, at an assertion of the spine's RTL (slice_signoff_01). The record check failed because ``runs/signoff.csv`` had no row for the slice yet.

In the second run the macros were clocked 30 to 70 ps after the mean register arrival, because their long wires were slower once routed than on the placement estimate. The 50 ps of hold that every macro input asks then cost 836 hold-buffer chain ends at the macro pins. slice_route_02 takes that up.
