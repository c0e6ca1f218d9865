RTL freeze
==========

The RTL is frozen at commit 3051fcd. The first full pass of both levels and its testbench work called for two last changes of the RTL, and none after them:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - b3a0705
     - The spine's latency assertions wait for the block's reset pin as well as the synchronized reset.
     - Gate simulation of the slice (sign-off's gatesim, slice_signoff_01) failed from a random start, because the assertions fired at the first clock edge before any reset had acted. No synthesized logic changed.
   * - 3051fcd
     - The core clears its command copy and acknowledge from a flag that the register file raises when it clears the request, not from its own view of both resets.
     - A failing test (test=config_reset, function_03): a two-cycle core reset that overlaps a configuration reset between two cfg_clk edges left STATUS.busy at 1 after the resets. Only the register file and the sequencer changed. The slice is unchanged.

Every run after the freeze used this RTL. At the freeze the slice passes its whole sign-off (slice_signoff_07) and the top passes every check of its sign-off but drc (top_signoff_07), whose markers are a limit of the check listed in signoff/pending. Flat timing of the assembly passes every path in both modes at both corners (own_checks_03). The runs of the first pass changed the testbench, the constraints, the flow and the sign-off configuration besides:

- the short core resets of test=core_reset and test=retry (function_02) catch one more mutant of the slice, and the four survivors left are reasoned to be invisible at the block's ports;
- the top's timing misses of the first assemblies (a 3.7 ps flat hold miss, top_signoff_02) were mended by the hold margin of its repair;
- the drop at the slices (top_signoff_02) was a matter of the slice abstract and of the feed points.

A later change of the RTL needs a reason from a sign-off report, a review or a failing test, named in its commit and in a run record. It is then made as an ECO on the routed databases, signed off with a [frozen] table that holds the rest of the layout.
