Both resets around a command, and the top's survivor 13
=======================================================

The interface specification (section Resets) clears the command toggles only while both resets are asserted. test=config_reset now ends with fifteen cases in which rst_n and cfg_rst_n fall together 0 to 4 cfg_clk cycles after the write response of a command (a combine at even offsets, an extrinsic pass at odd ones). Both are held for four cfg_clk cycles and then released together, the core reset first or the configuration reset first, two cfg_clk cycles apart. After each, the bench waits for the bench's own synchronizer models to leave reset, reads STATUS until core_reset is 0 and expects the state of a core reset (busy 0, no valid slot), checks that the streams stay idle until the next COMMAND address is taken, and then runs a capture and a combine against its model. The run count stays at eleven.

Results
-------

``make ci-function`` into an own build folder (lock, design, bench, coverage and mutants of rrc_top), on the RTL of b3a0705:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  bench        15 of 15 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 133 s
           note: survivor 13 (all): rtl/rrc_reset_sync.sv:16: u_config_reset_sync.rst_n_sync stuck at 1 in '~rst_n_sync', in the logic of u_config_reset_sync.reset
           note: survivor 23 (all): rtl/rrc_lane_array.sv:140: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_slice3.u_lane_array.product_combine

test=config_reset now ends at cycle 76,120 instead of about 13,500. The eleven runs take 2.47 s together, and lines (672) and branches (269) stay covered to 100%. The slice's check (``--only design,bench,coverage,mutants``) passes unchanged: lines 177 of 177, branches 54 of 54, all 29 of 30, control 17 of 20.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Survivors after
   * - rrc_top, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 13, 23
   * - rrc_top, control
     - 20 of 20 (100%), 1 set aside
     - 20 of 20 (100%), 1 set aside
     -

Survivor 13 is not caught. Its own bench script with ``+signoff_mutant=13 +test=config_reset +seed=5`` passes all fifteen cases.

Why survivor 13 passes
----------------------

The mutant removes the clear of both resets in the register file and in the sequencer, so that a configuration reset reloads the request from the core's copy and a core reset sets the copy and the acknowledge to the request. The copy follows the request at every clk edge, and the request changes only at cfg_clk edges, so the copy equals the request before every cfg_clk edge. The reload in configuration reset therefore never changes the request, and every clk edge in core reset leaves request, copy and acknowledge equal. The RTL clears all three to 0 instead. Both leave the three equal after any overlap that the register file sees at a cfg_clk edge, and no command runs after it. The mutant's other change (the set-to-1 of the AXI readies) is reached by the normal next-state logic in the second cycle of any configuration reset.

The two differ only when the sequencer sees both resets at the clk edge between two cfg_clk edges and the register file sees them at neither. That happens when the configuration reset begins at one cfg_clk edge and the core reset ends at the next clk edge, for example when rst_n and cfg_rst_n fall together ahead of a cfg_clk edge and rst_n rises two clk cycles later. With the request at 1, the RTL then clears the copy and the acknowledge but not the request, the copy takes the request again when the core reset ends, and the sequencer starts a command with the op that the configuration reset cleared. A probe bench outside the repository ran this sequence after one command:

.. code-block:: text

   overlap: config reset over at cfg cycle 39 (cycle 78), core reset ended at cycle 74
   overlap: STATUS 00000001 read at cfg cycle 40
   overlap: STATUS 00000000 read at cfg cycle 42

Mutant 13 reads 00000000 at cfg cycle 40. In this sequence the RTL shows STATUS.busy in the first cycle after the resets, which the interface specification does not allow (a configuration reset creates no command), and the mutant behaves as specified. No test that the RTL passes can therefore catch survivor 13 in the bench's two-state simulation. The sequence is kept out of the bench because every run must pass on the frozen RTL, and it stays here as a listed miss for the RTL.

Bad input
---------

Two faults planted by hand in a copy of the RTL outside the repository pass all eleven runs: the sequencer's state held in both resets, and the sequencer's acknowledge set to 1 instead of 0 in both resets. A core-only window at the start of every overlap resets the state, and the acknowledge fault only starts a command with op 0, which ends before the configuration reset does. With the configuration reset no longer clearing the accepted command's op and slot, the new cases fail (the older COMMAND reads fail as well):

.. code-block:: text

   both resets: 0 cfg_clk cycles after the response to command 00000003, release order 0
   cycle 13583: core reset, pass of command 3 dropped at beats 0, 0, 0, 0
   cycle 13598: STATUS 00000001 after the core reset, expected 00000000
   cycle 13604: command 00000002: expected response 0, seen 2
   cycle 13617: dec_llr_valid high with no combine running (5 sent)

Since this fault changes only the op, slot and weights held for the core, the failure suggests that the RTL also starts a command after this case, with op 0, which ends unseen. That was not confirmed on the RTL itself.

The overlap fixed
-----------------

The overlap above was then made a case of the bench and the RTL was changed for it. test=config_reset now also runs sixteen overlaps (commit 5bef8d0): cfg_rst_n falls just ahead of a cfg_clk edge, rst_n falls with it or one clk cycle either side, and the core reset ends before, with or after the configuration reset, each after one command and after two. After each, STATUS.busy must read 0 six times in a row, the streams must stay idle until the next COMMAND write, and a capture and a combine must match the model. On the RTL of 8673735 two cases fail, both after one command with rst_n released two clk cycles after cfg_rst_n falls::

   reset overlap: rst_n low 2 clk cycles at 0 from cfg_rst_n, low 2 cfg_clk cycles, after 1 commands
   cycle 76136: STATUS 00000001 read at cfg cycle 38067 after the reset overlap, with no command written
   reset overlap: rst_n low 3 clk cycles at -1 from cfg_rst_n, low 2 cfg_clk cycles, after 1 commands
   cycle 84774: STATUS 00000001 read at cfg cycle 42386 after the reset overlap, with no command written
   BENCH FAIL: 2 errors

In both the streams stayed idle and the commands after were exact, so the fault showed only as STATUS.busy. The cause: the sequencer cleared its copy and acknowledge whenever it saw both resets at a clk edge, and the register file cleared the request only when it saw both at a cfg_clk edge. A core reset of two clk cycles can overlap the configuration reset only at the clk edge between two cfg_clk edges, so the core cleared and the register file did not. Since commit 3051fcd the register file raises a flag in its own domain when it clears the request, and the core clears its copy and acknowledge from that flag. ``make ci-function`` then passed every check, with all sixteen cases:

.. list-table::
   :header-rows: 1

   * - Figure
     - 8673735
     - 3051fcd with the new cases
   * - Eleven runs together
     - 2.47 s
     - 2.94 s
   * - Lines, branches covered
     - 672 of 672, 269 of 269
     - 674 of 674, 269 of 269
   * - rrc_top mutants, all and control
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

Survivor 13 still passes. With the fix, removing the configuration reset's clear leaves the three toggles following one another through every reset, so they end equal, as they do when they are cleared. They would differ only if they powered up unequal, and the bench's two-state simulator starts them equal. By this reasoning no run of the bench can show the mutant; it is not a proof. Survivor 23 of the earlier draw (the reset value of product_combine in slice 3's lane array) is numbered 24 now and keeps its reasoning.

Open
----

- Survivors 13 and 24 of the top stay alive, with the reasoning above.
