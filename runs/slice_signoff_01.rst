Whole sign-off of the routed slice
==================================

The slice was built from RTL 0002ed9 in ``build/`` with ``make route-slice handoff-slice`` and judged by ``signoff run signoff/rrc_slice.toml -j 4 --record``, which took 15 min 9 s. Every check but gate simulation passed, and gate simulation stands in ``signoff/pending``::

    OPEN  gatesim      0 of 4 items passed, 262 s
            fail synth/test=retry: fails from seed2, seed3, ones: %Error: rrc_spine.sv:617: Assertion failed in rrc_tb.dut.u_spine: 'assert' failed.
            fail synth/test=workload: fails from seed2, seed3, ones: %Error: rrc_spine.sv:617: Assertion failed in rrc_tb.dut.u_spine: 'assert' failed.
            fail final/test=retry: fails from seed2, seed3, ones: %Error: rrc_spine.sv:617: Assertion failed in rrc_tb.dut.u_spine: 'assert' failed.
            fail final/test=workload: fails from seed2, seed3, ones: %Error: rrc_spine.sv:617: Assertion failed in rrc_tb.dut.u_spine: 'assert' failed.
    PASS  ir           2 of 2 items passed, 677 s
    SIGNOFF OPEN rrc_slice (not signed off): 26 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The run before it, on the same layout and without the pending row, gave the same figures and ended ``SIGNOFF FAIL`` on gate simulation alone. No ECO stage was needed, since no hold, slew or other timing item failed.

The slice is tested where it stands in the top's testbench, and the failure comes from the spine's RTL, not from the slice. The assertion at ``rtl/rrc_spine.sv`` line 617 is guarded by ``disable iff (core_reset !== 1'b0)``. From a random start the reset synchronizer's output can start at 0, so the assertion is armed at the first clk edge, before the reset has acted, and compares two registers that hold random values (``[0] %Error`` in every failing log). The synthesized netlist fails in the same way as the routed one, and the RTL run of the bench passes. The row ``rrc_slice:gatesim`` in ``signoff/pending`` stands for it until the assertion waits for a completed reset.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS (ps)
     - +31.7
   * - Hold slack, func and shift at FF (ps)
     - +10.5
   * - Setup slack, shift at SS (ns)
     - +3.71
   * - Mean clock arrival at the registers, SS (ps)
     - 232.2
   * - Clock skew (ps)
     - 17.1
   * - Port register skew, worst corner (ps)
     - 6.9 (limit 44.45)
   * - Clock pin slew at TT (ps)
     - 25.9 (limit 60)
   * - Static drop VDD, VSS (%)
     - 0.49, 0.56 (limit 0.75)
   * - Power on the workload at TT (mW)
     - 64.7, of which the macros 61.9
   * - Router violations, DRC violations
     - 0, 0
   * - Cells placed, cell area (um2)
     - 9,022, 1,380.3
   * - Wire length (um)
     - 94,927, none above M6
   * - Hold buffers
     - 746

The worst setup path runs from a product register to a combined register of lane 3 (E2 to E3), and the worst hold path is a shift link between two delay registers.

Drop at the clock's root buffer
-------------------------------

The whole run before this one, on the layout of slice_route_02, failed ``ir`` on one item::

    FAIL  ir           1 of 2 items passed, 776 s
            fail drop/VSS: 1.233 % (at most 0.75), 8.63 mV at clkbuf_0_clk (105.462, 77.76)

The clock's root buffer, placed next to the clock pin at the east edge, draws about 47 uA, and the nearest VSS strap on M5 stood 4.4 um away, with the core's M5 straps at a 5.4 um pitch. The rails between carry about 28 ohm per um, M1 and M2 together. With the core straps at a 2.7 um pitch the same placement read 0.61%, and the slice rebuilt with them 0.56%. The pitch still puts a strap pair in every macro pin channel. The first M6 band now also reaches down to the die edge, so that a third of the die's M6 tracks stays open for the top (917 of 2,734 at the top's track offset, where there were 900).

Hand-off
--------

``make handoff-slice`` writes ``build/rrc_slice/rrc_slice.lef`` (abstract, M6 supply pins, the M6 bands open), ``rrc_slice_slow.lib``, ``rrc_slice_typical.lib`` and ``rrc_slice_fast.lib`` (each in a session of its own, from the functional constraints without the driving cells and the clock port's load, scan_en left free), ``final.gds``, ``final.def``, ``final.v``, ``final.spef`` and ``views/rrc_slice.sdc``. The paths are those that ``signoff/rrc_top.toml`` names.

Not checked here: flat timing across both levels and the top's share of the clock insertion, which the top's own checks cover, and the drop with the feed points of the mirrored copies, whose M7 straps cross the slice at other places along the same M6 straps.
