First testbench and mutant run of the top
=========================================

The sign-off command ran the lock, design, bench and mutant checks of rrc_top on the RTL of commit 2bfe5c8 (``--only lock,design,bench`` and then ``--only mutants -j 4``). All eleven testbench runs passed in 41 s including the build, with bench_combine_cycles = 768 and bench_lanes = 12 (combine_lane_cycles = 9,216, the goal's limit).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 41 s
   figures: bench_combine_cycles=768 bench_lanes=12
   PASS  mutants      2 of 2 items passed, 238 s
   all: 93.333 % (at least 85), 28 of 30 caught
   control: 100 % (at least 70), 20 of 20 caught (1 set aside)

Two mutants of the 30 drawn over all modules survived. Both stay listed here until a test catches them.

Survivor 13 holds the configuration reset synchronizer's output inactive (``u_config_reset_sync.rst_n_sync`` stuck at 1 in ``~rst_n_sync``). The same fault planted by hand in a copy of the RTL, with the top's config_reset tied to 0, fails test=config_reset and test=registers at once (the AXI readies stay high in configuration reset). The drawn mutant as the command simulates it passes every run, and the reason for the difference was not found. It is an open weakness of this record, not a proof that the mutant is harmless.

Survivor 23 sets the reset value of ``product_combine`` in slice 3's lane array to 1. After a core reset the slice then raises cmb_valid for one cycle with no request behind it. The spine takes the beat valid of the south merge from slice 0 alone, and the valids of slices 1 to 3 feed only the clock-gate enable of their spine stage and the RTL's latency assertion, which mutant runs leave out. By this reading no port of the block can show the mutant, so no test at the block's ports can catch it. A test of the slice on its own ports would, and the slice has no bench of its own.
