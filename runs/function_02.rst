Short core resets and the slice's mutant survivors
==================================================

The sign-off command ran the mutant checks of rrc_slice and rrc_top (``--only mutants -j 4``) on the RTL of commit b3a0705, once with the testbench as it stood and once with the changes below, and then the lock, design, bench, coverage and mutant checks of rrc_top. The slice's check mutates slice 0 of the top and runs only test=retry and test=workload, the two runs that the slice's design description names, so a test that lives only in another run cannot catch a slice mutant.

Testbench changes
-----------------

The interface specification (section Resets) allows a core reset of two clk cycles and requires that every in-flight beat is dropped and that the streams stay idle until the next command. The existing core resets were 16 or 100 cycles long, so the slices' 7-cycle pipelines drained inside the reset whether or not the slices reset at all.

test=core_reset now ends with three minimum resets: one in a combine, one in an extrinsic pass and one in a capture with priors. rst_n falls at a random point of the cycle, at least 30 ps from a rising edge, 0 to 7 cycles after a random beat of the pass, and rises exactly two clk periods later, so exactly two edges see it low. After each reset the bench runs a capture, a combine, an extrinsic pass and a capture with priors, and checks every beat, COUNT0 to COUNT2 and STATUS against its model. test=retry ends with the combine and prior cases after its vectors, because the slice's mutant check runs it. test=workload is unchanged, since it gives the bench figures and the activity for power.

The stream monitors flagged a beat after a reset only while no pass was armed, and the bench arms the next pass when it starts to write COMMAND. After a two-cycle reset that write can begin within 7 cycles, so a stray prior beat was counted as beat 0 of the next capture and was caught only because its data differed. A new check fails on det_llr_ready, det_prior_valid, dec_llr_valid or dec_app_ready from a core reset until the address of the next COMMAND write is taken. The watchdog was raised from 60,000 to 120,000 cycles because test=core_reset now ends near cycle 62,000.

The new check was seen to fail on a copy of rrc_slice outside the repository with ``reset <= 1'b0`` in place of ``reset <= !rst_n`` (mutant 103 in all four slices), built without assertions because the spine's latency assertion fires first otherwise:

.. code-block:: text

   core reset: two cycles long in command 00000003 at beat 642
   cycle 12945: core reset, pass of command 3 dropped at beats 0, 0, 650, 0
   cycle 12952: stream active between a core reset and the next command: ready and valids 0010
   cycle 12952: dec_llr_valid high with no combine running (650 sent)
   core reset: two cycles long in command 00000022 at beat 1999
   cycle 21400: core reset, pass of command 2 dropped at beats 2008, 1999, 0, 0
   cycle 21407: stream active between a core reset and the next command: ready and valids 0100
   cycle 21407: det_prior_data beat 0: expected 00000000000000000000, seen 86b308da0f8026f821ef
   BENCH FAIL: 11 errors

The drawn mutant 103 in the slice's check fails test=retry on the spine's latency assertion, and with the error limit raised the same run also shows the new check at cycles 12651 (dec_llr_valid) and 19187 (det_prior_valid). The unchanged RTL passes every run.

Results
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 9 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  coverage     3 of 3 items passed, 39 s
   PASS  mutants      2 of 2 items passed, 119 s
   figures: bench_combine_cycles=768 bench_lanes=12

The eleven runs take 1.96 s together, and the bench check takes 38 s including the build. Lines (672) and branches (269) are covered to 100%.

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
     - Survivors after
   * - rrc_slice, all
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 12
   * - rrc_slice, control
     - 16 of 20 (80%), 2 set aside
     - 17 of 20 (85%), 2 set aside
     - 101, 109, 110
   * - rrc_top, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 13, 23
   * - rrc_top, control
     - 20 of 20 (100%), 1 set aside
     - 20 of 20 (100%), 1 set aside
     -

Survivor 103 (rst_n stuck at 1 in rrc_slice) is now caught by test=retry. Survivors 13 and 23 of the top are unchanged and keep the reasoning of the first testbench record.

Remaining survivors of the slice
--------------------------------

Each of the four was also planted by hand in a copy of the RTL, in all four slices, and passed all eleven runs, including the prior stalls of test=backpressure, which the slice's check does not run. By the reasoning below no test at the block's ports can show them. This is reasoning from the RTL, not a proof.

Survivors 12 and 101 invert the reset term of a clock-gate enable in rrc_lane_array, so that the register loads in every cycle outside reset and not during reset. With 12 lanes a word is one beat (WORD_CYCLES = 1), and sum_index is a constant 0. Survivor 12 reloads the combined output register (cmb_data) in every cycle. cmb_valid is set at the same edge as the intended load, and the spine loads cmb_data only in a cycle with cmb_valid high, which is the cycle after that load, so it sees the same value with or without the mutant. Survivor 101 reloads the product registers in every cycle. The sum register reads them only in the cycle after beat_issue, and during reset, when the value it takes is replaced before any cmb_valid or extrinsic write uses it. A slice-level test could see survivor 12 on cmb_data between beats, but the slice has no bench of its own.

Survivors 109 and 110 widen the load of the prior word in rrc_capture. Survivor 109 loads it whenever the stage-1 phase is 0, and survivor 110 also loads it for a zero request. The sequencer holds issue_phase while det_prior_ready stalls it, so the phase stays at 1 or 2 between phase 0 and phases 1 and 2 of a word. An extra load can therefore come only between words or outside a capture, and the next phase-0 request loads the word again before any prior output reads it. pri_zero is ~prior_valid, which changes only when a command finishes or at a core reset, so the requests of one pass are all zero or all non-zero, and zero requests output zeros regardless of the word. No sequence of commands places a zero request between phases of a non-zero word.

All eleven runs in the slice's check
------------------------------------

The slice's design description named only test=retry and test=workload, so the slice's check ran no other test. It now names the same eleven runs as the top's. With them the slice's bench, coverage and mutant checks pass again (``--only design,bench,coverage,mutants``), and the same four mutants survive (all 29 of 30, control 17 of 20). The short resets of test=core_reset and the prior stalls of test=backpressure therefore catch none of them either, as the reasoning above expects.
