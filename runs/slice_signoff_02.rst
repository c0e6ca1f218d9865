Slice sign-off after the assertion fix
======================================

The whole sign-off of rrc_slice ran again on the routed database of slice_signoff_01 (slice RTL 0002ed9, unchanged) after the spine's latency assertions were held off until the block's reset pin is released (commit b3a0705). That run of the top's RTL was the cause of the only open check, gate simulation, whose assertion at rtl/rrc_spine.sv fired at the first clock edge of a random start. A run of gatesim alone passed first, and the pending row was removed.

.. code-block:: text

   PASS  gatesim      4 of 4 items passed, 525 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  drc          3 of 3 items passed, 920 s
   PASS  record       16 of 16 items passed, 0 s
   figures: synth_cells=7582 die_area_um2=18745 core_area_um2=15238 cell_area_um2=1380.3
            wire_length_um=94927 power_mw=64.711 period_ns=0.889 setup_slack_ns=0.031701
            hold_slack_ns=0.010535 timed_endpoints=8990
   SIGNOFF PASS rrc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice is signed off at its own level. Flat timing across both levels and the top's own sign-off are separate and are recorded with the top.
