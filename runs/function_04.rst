Further tests for the six surviving mutants
===========================================

The sign-off command's mutant check simulates the eleven testbench runs in Verilator, in two states, on a model that Yosys has read from the RTL without its assertions. The top's draw flattens rrc_top and plants a fault in one place, so a slice fault lies in one slice only. The slice's draw plants its fault in rrc_slice, and so in all four slices, while the spine and the rest of the top stay RTL with their assertions. On the frozen RTL (commit 3051fcd) six mutants survive: slice 12, 101, 109 and 110, and top 13 and 24. Each was given the further tests below. None of them can be seen at the block's ports by a two-state run that the specification supports, so the testbench and both run lists are unchanged and all six stay listed.

Runs
----

Both checks were run on the RTL of 3051fcd and the testbench of 5bef8d0, each into its own folder:

.. code-block:: text

   signoff run signoff/rrc_top.toml --only design,bench,coverage,mutants -j 4 --out FOLDER     (function_04a)
   signoff run signoff/rrc_slice.toml --only design,bench,coverage,mutants -j 4 --out FOLDER   (function_04b)

.. code-block:: text

   function_04a
   PASS  design       14 of 14 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  bench        15 of 15 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 165 s
           note: survivor 13 (all): rtl/rrc_reset_sync.sv:16: u_config_reset_sync.rst_n_sync stuck at 1 in '~rst_n_sync', in the logic of u_config_reset_sync.reset
           note: survivor 24 (all): rtl/rrc_lane_array.sv:140: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_slice3.u_lane_array.product_combine

   function_04b
   PASS  design       14 of 14 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 54 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  mutants      2 of 2 items passed, 95 s
           note: survivor 12 (all): rtl/rrc_lane_array.sv:258: reset inverted in '(sum_combine && sum_index == BEAT_W'(j)) || reset', in the logic of u_lane_array.g_out_beat[0].u_gate_combined.en
           note: survivor 101 (control): rtl/rrc_lane_array.sv:214: reset inverted in 'beat_issue || reset', in the logic of u_lane_array.u_gate_product.en
           note: survivor 109 (control): rtl/rrc_capture.sv:70: 'request_valid[1] && !request_zero[1]' stuck at 1, in the logic of u_capture.word_load
           note: survivor 110 (control): rtl/rrc_capture.sv:70: u_capture.request_zero[1] stuck at 0 in '!request_zero[1]', in the logic of u_capture.word_load

No file of the testbench changed, so the after column repeats these runs. The slice's draw also has one mutant proved equivalent.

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
     - 17 of 20 (85%), 2 set aside
     - 17 of 20 (85%)
     - 101, 109, 110
   * - rrc_top, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
     - 13, 24
   * - rrc_top, control
     - 20 of 20 (100%), 1 set aside
     - 20 of 20 (100%)
     -

Trials
------

Each fault was planted by hand in a copy of the checkout outside the repository. Survivor 24 was planted in slice 3 alone, through renamed copies of rrc_slice and rrc_lane_array, and survivor 13 as the drawn model has it (below). Every copy ran the eleven runs in Verilator (``make bench``), in the four-state simulation of the testbench (its make target is in tools/) and in the reset check from X (``make x-reset``). Quick trials used the check's own mutant model, which takes ``+signoff_mutant=N``, with extra plusargs or a probe bound into the design. The unchanged RTL passes all of them, and the hand-planted copies of the four slice faults and of survivor 13 pass all eleven Verilator runs, as the drawn mutants do. No case was added to the testbench, so no new check needed a failing input. The failures quoted below are those of existing tests and of trial checks.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Two-state runs, zero or random start
     - Four-state runs and reset check from X
     - RTL assertions
   * - top 13
     - The toggle clear and the set of the AXI readies in configuration reset are lost
     - pass
     - fail, every run
     - none fires
   * - top 24
     - product_combine of slice 3 resets to 1
     - pass
     - fail, on the assertion
     - the spine's latency check for slice 3 fires in every run
   * - slice 12
     - cmb_data loads in every cycle outside reset and not in reset
     - pass
     - pass
     - none fires
   * - slice 101
     - The lanes' product registers load likewise
     - pass
     - pass
     - none fires
   * - slice 109
     - The prior word loads whenever stage 1 holds phase 0
     - pass
     - pass
     - none fires
   * - slice 110
     - The prior word also loads for a zero request
     - pass
     - pass
     - none fires

Survivor 13
-----------

In the model that Yosys builds, most uses of config_reset read the synchronizer's last stage directly, as the select of a reset multiplexer or the gate of an output. Only the toggle clear (toggle_clear and the clear of command_request under both resets) and the set to 1 of axi_awready, axi_wready and axi_arready go through the inverter that the fault replaces, and only these are lost. This explains why the record 'First testbench and mutant run of the top' saw a hand-planted config_reset tied to 0 fail at once while the drawn mutant passed. The hand-planted copy used here removes exactly these.

Without the clear, the core's copy and acknowledge follow the request in core reset and the request is reloaded from the copy in configuration reset, so the three toggles still end equal after the power-on reset, whatever their start. Only their common value differs (the RTL leaves 0), and the block reads them only against each other. A probe on the toggles showed this in Verilator from a random start (``+verilator+rand+reset+2``). The mutant check starts its runs from all ones, and a run's own plusargs, which follow on the command line, override that. With request 1, copy 0 and acknowledge 1 at the first edge, the fault ends with all three at 1 and the RTL with all three at 0, and both pass. The eleven runs from random starts passed on the fault with two seeds, and test=config_reset passed with three seeds in the four-state simulator's random two-state start. The readies' set differs only in a configuration reset seen at a single cfg_clk edge, which the interface specification (section Resets) excludes by holding each reset input low for at least two cycles.

In four states the toggles start at X and the fault never gives them a value, so STATUS.busy and the write responses stay X. Every run of the four-state simulation fails at its first write response or STATUS read (cycles 22 to 34), and the reset check from X fails too:

.. code-block:: text

   cycle 22: command 00000001: expected response 0, seen X
   cycle 26: step 0: register 008 reads 0000000X, vectors give 00000000
   BENCH FAIL: 20 errors

   axi_bresp is x0 in cycle 31
   NEW_SECTOR response: 0x0000000X, expected 0x00000000
   XCHECK FAIL

The tests that see survivor 13 therefore exist, but the mutant check counts only its two-state runs.

Survivor 24
-----------

The spurious cmb_valid of slice 3 after each core reset reaches only the clock gate of slice 3's stage in the spine and the spine's latency assertion, because the south merge takes its valid from slice 0 alone. The spine's register for slice 3's beat is loaded again by the next real beat, which arrives together with slice 0's, before the merge reads it. With the fault planted in slice 3, every run fails in both simulators at the first reset:

.. code-block:: text

   [15000] %Error: rrc_spine.sv:625: Assertion failed in rrc_tb.dut.u_spine.g_latency_check[3]: 'assert' failed.

The top's mutant model is read without assertions, so this catch does not count there. A probe that reported every change of dec_llr_data while dec_llr_valid is low found no difference from the RTL in test=core_reset.

Survivors 12 and 101
--------------------

Both faults change registers that the RTL loads in reset, and which a core reset then flushes to zero through the products of the cleared slots. Outside reset they only load more often, and every load that a valid beat reads is the same as in the RTL. The spine loads each slice's cmb_data in a core reset, so the difference reaches one port, dec_llr_data, while dec_llr_valid is low after a core reset. A trial check outside the repository required dec_llr_data to be zero in the first cycle after a core reset of 16 or more clk cycles. It passed every run on the RTL and failed test=core_reset with both seeds on both faults (survivor 12 shown):

.. code-block:: text

   cycle 12359: trial: dec_llr_data 16fe7a38b209df11492773f2179e8363bfb65eccb5001f0ecbaeff37f23aeefdeb38502d after a core reset of 100 cycles
   cycle 22234: trial: dec_llr_data ef127edba0c30c0f80345dc3f01ef9f3f37b4f10c0ebe05020e1b2281179034ef910824d after a core reset of 16 cycles

The check was not added. The specification (section Resets) states that data registers have no reset and that a data output can be X while its valid is low, so a design that meets it can fail the check. It could be added only if the interface specification promised zero data after a core reset of a stated length.

Survivors 109 and 110
---------------------

A probe bound into rrc_capture counted the loads that each fault adds, and whether a word was open (loaded by its phase-0 request and not yet sent by its phase-2 request) when they happened. Over the eleven runs each slice sees 207,032 extra loads of survivor 109 and 53,875 of survivor 110, all of them between words and none in an open word. The phase in stage 1 returns to 0 only after phase 2 of a word has passed, and pri_zero follows prior_valid, which changes only when a command finishes or at a core reset, so no request of another kind can fall between the phases of a word. The prior stalls of test=backpressure and the minimum core resets of test=core_reset and test=retry are in these counts.

Tests in CI
-----------

Survivors 13 and 24 are kept as patches against the RTL (tests/mutants), and CI runs the tests that catch them on a copy of the design with each patch applied. survivor_13.patch makes the same change to rrc_registers.sv as the hand-planted copy above. survivor_24.patch plants the fault in slice 3 through a parameter of rrc_slice and rrc_lane_array that only u_slice3 sets, in place of the renamed module copies, so it adds no file and changes one line of logic.

``make mutant-survivors`` copies the RTL, the testbench, the test vectors, the scripts and the make files into the CI output folder, applies the patch there without fuzz, and calls the make target of the catching test inside the copy. A survivor counts as caught only if its test fails with the message below. A patch that does not apply, a test that passes and a failure without that message (a missing simulator or log, for example) all fail the target. ``make ci-four-state`` runs the four-state tests on the unchanged RTL, where they must pass: the eleven runs of the testbench in the four-state simulator and the reset check from X. Neither target runs the unchanged RTL in Verilator. Both targets are on the ``ci`` line.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test on the patched copy
     - Message required
     - Result
   * - 13
     - Four-state run of test=config_reset, seed 5
     - expected response 0, seen X
     - fails, first at cycle 34
   * - 13
     - Reset check from X (``make x-reset``)
     - XCHECK FAIL
     - fails, 48,026 unknown control outputs in 48,052 cycles
   * - 24
     - Verilator testbench with the RTL assertions, test=commands
     - Assertion failed in rrc_tb.dut.u_spine.g_latency_check[3]
     - fails at 15000 ps

.. code-block:: text

   survivor 13: caught by the four-state run of test=config_reset and by the reset check from X
   survivor 24: caught by the spine's latency assertion in test=commands

The target was also run on bad inputs, each time in a fresh copy, by pointing ``MUTANT_PATCHES`` at another folder:

- An empty patch file for each survivor applies as no change. Both tests pass, so both survivors fail (``FAIL survivor_13: bench passed on the fault``).
- A patch that only rewords a comment in rrc_lane_array.sv fails both survivors in the same way.
- Survivor 13's patch with its context lines changed is refused in all three hunks (``FAIL survivor_13: ... does not apply``).
- Survivor 13's own patch with the simulators taken off the search path fails, because its log holds no message (``FAIL survivor_13: no 'expected response 0, seen X' in bench/logs``).

All runs used the RTL of 3051fcd, four threads and a build folder of their own.

.. list-table::
   :header-rows: 1

   * - Run
     - Wall time
   * - ``make ci-four-state``
     - 6.0 s
   * - ``make mutant-survivors``
     - 23.7 s, of which 21.5 s build the Verilator model of survivor 24's copy
   * - ``make ci`` in a build folder without the slice's or the top's results, every target passing
     - 228 s

The two targets add about 30 s to CI, the sum of the first two rows.

Open
----

- Survivors 13 and 24 stay survivors of the sign-off mutant check, which counts neither the four-state runs nor the spine's assertion. CI now runs tests that catch both (``make mutant-survivors``) and the four-state tests on the RTL (``make ci-four-state``).
- Survivors 12, 101, 109 and 110 are caught by no test that the specification supports, for the reasons given in their sections.
- Neither CI target runs the unchanged RTL in Verilator, so survivor 24's test has no passing run on the RTL of its own there.
- In CI, survivor 13 is run in test=config_reset alone and survivor 24 in test=commands alone. The other runs failed on both faults in the trials but are not repeated there.
- Only the drawn faults and their hand-planted copies were tried. None of these conclusions is a proof.
