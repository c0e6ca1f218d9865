Design review
=============

Each row below is a fault of the block's plan with a concrete failing case, the fix that the design now carries, and the test or run that covers it. Rows R1 to R10 are the findings of the plan's review, and rows S1 to S5 are faults of the plan or of the layout that came to light while it was implemented. Testbench runs are named by their plusargs in the top's design description, and every run checks the handshake rules of 'Interface', section 'Resets', in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 30

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's macro model ORs a write into the old word, so a slot that held -1 (11111) still reads 11111 after +1 is written, and an extrinsic of -16 followed by +15 reads back -1.
     - high
     - The project simulates the macro with its own model (models/fakeram_256x64.sv), which overwrites on a write and reads X after a cycle with ce_in low, and names it as the macro's model at both levels.
     - test=first_retry overwrites a slot and the extrinsic store with opposite-sign values. A copy of the RTL run with an ORing model failed the bench.
   * - R2
     - A single command toggle: a configuration reset in mid-pass creates a phantom command, a core reset makes the core repeat its last command, and two commands queued during a capture cancel.
     - high
     - Request and acknowledge toggles with a busy bit, reloaded on leaving each reset (row S1 corrects the configuration side). A command while busy or in core reset is refused with SLVERR. Weights live in the core domain.
     - test=core_reset and test=config_reset assert each reset alone in every pass and write a command in the first cycle after it ends. test=commands covers back-to-back commands and commands while busy.
   * - R3
     - rst_n falls 300 ps after edge k, and beats still complete at k+1 and k+2 while the capture packer is in reset. Registers behind a clock gate whose enable is low get no edge in reset and keep old values.
     - medium
     - The synchronized reset gates every ready and valid output of its domain at once and is ORed into every clock-gate enable. Row S3 synchronizes its assertion as well.
     - Every run checks that no handshake completes while the logic behind a port is in reset. test=core_reset checks that the core state is cleared, including registers behind clock gates.
   * - R4
     - A new sector captures read 1 into slot 0 with all weights 0, so the first combine is all zeros. Stale slots 1 and 2 get the floor weight from the update, and 0 x X is X in simulation.
     - medium
     - Slot valid bits, set by a completed capture, which also loads the initial weight (32). The product of an invalid slot is forced to zero by a select, and its disagreement counter stays at zero.
     - test=first_retry runs the first retry with one and with two stored reads. Only the four-state simulation of the testbench (its make target is in tools/) starts the macros at X, since Verilator starts them at zero.
   * - R5
     - The macro pins lie on its 42 um long edge. In three abutted columns the outer columns' pins face the next column's obstructed back, so 8 of 12 macros have no pin access.
     - medium
     - Macros upright in three columns, each mirrored (MY) to face the spine, with a pin-access channel of 4.88 um beside each column.
     - The slice floorplan and placement run ('First placement of the slice') and the floorplan check, which fails on a macro flipped back to R0 ('Floorplan check on a faulty placement').
   * - R6
     - LANES of 8 or 9 splits a 12-value word across cycles, so no cycle holds word t of every slice and the fixed interleave fails.
     - low
     - LANES is 6 or 12 only. The design builds at both, with a latency of 8 at 6 lanes, and is used at 12.
     - Trial synthesis at both lane counts ('Trial synthesis of the slice at 12 and 6 lanes').
   * - R7
     - slope 17 and D = 4,424 give 63 - 73 = -10, which wraps to 54 in 6 bits, above the 33 of a better read.
     - low
     - The penalty is clamped to 63 before the subtraction. The slope is 8 bits and the floor 6 bits.
     - test=weights checks the update at counts up to 36,864 against the reference model, including a penalty above 63.
   * - R8
     - combine_cycles counted as beats is 768 even at half rate, so the throughput goal cannot fail.
     - low
     - combine_cycles counts clock cycles from the first accepted beat to the last, with dec_llr_ready held high.
     - test=workload prints the figure (768). test=backpressure toggles dec_llr_ready, measures about 1,550 cycles (above the goal) and checks that the count equals 768 plus the ready-low cycles.
   * - R9
     - The top's M8 runs parallel to the slices' M6 supply pins and lands on only one pair. The drop along each M6 pin between taps is counted in neither level's run, and a 2% top share is close to what a bump-fed mesh drops.
     - medium
     - M7 straps at a pitch that lands on the slices' M6 pins in all four placements. The 3% budget is split into 0.75% in the slice and 2.25% in the top. The slice's static IR run is fed at the points where the top's straps land.
     - The static IR drop of both levels in sign-off: the slice fed only at the crossings of the top's M7 straps (0.55% VDD, 0.52% VSS, run slice_signoff_19 of release 1.4), the top from bump-like sources on M9 with each slice's own power (1.22% VDD, 1.39% VSS, run top_signoff_19).
   * - R10
     - 245 + 350 = 595 ps leaves no margin, and a slice timed with a 20 ps clock edge runs 10 to 14 ps later with the 60 ps edge that the top delivers.
     - medium
     - The top's share of insertion delay is planned at 225 ps, and the slice constraints use the slowest clock transition that the top delivers at the slice pin.
     - The clock report on the flat assembly (``make clock-tree``, run own_checks_19 of release 1.4): 376.2 ps from the block pin to the latest register at SS, a top share of 191.6 to 192.9 ps to the slice pins, 90.4 to 178.7 ps inside a slice, 33.2 to 34.3 ps of clock edge at the slice pins against the 60 ps that the slice assumes, and 27.0 ps of skew across both levels.
   * - S1
     - A configuration reset in mid-pass reloads the request toggle from the acknowledge, so busy reads 0 while the core runs, and the acknowledge at the end of the pass looks like a new command with default fields.
     - high
     - In configuration reset the register file reloads its request from the core's captured copy of the request. When the register file sees both resets at a cfg_clk edge it clears the request and flags the core to clear its copy and acknowledge, so that a two-cycle core reset that overlaps a configuration reset between two cfg_clk edges cannot leave them unequal.
     - test=config_reset asserts cfg_rst_n in every pass, checks that busy stays 1 until the pass ends, and writes a combine at six offsets around the reset, each of which must run 0 or 768 beats. It also asserts both resets right after a command, and overlaps a minimum core reset with a configuration reset at sixteen timings. Two of these failed on the RTL before the flag (runs/function_03.rst).
   * - S2
     - A capture or a weight change between a combine and its extrinsic pass makes the extrinsic pass recompute a different C, so the stored extrinsic is A minus a value that the decoder never received.
     - medium
     - After a completed COMBINE, CAPTURE, UPDATE and WRITE_WEIGHT are refused with SLVERR (STATUS.combine_open) until EXTRINSIC completes or NEW_SECTOR.
     - test=commands checks the combine_open rule, and test=retry writes a refused capture between combine and extrinsic.
   * - S3
     - Synchronizer stages that clear asynchronously assert the reset between clock edges, so the request toggle, the synchronous resets and the port gating can change inside a setup window of running logic.
     - medium
     - Each reset synchronizer is a plain two-stage synchronizer in its own domain, with no asynchronous clear, so the reset asserts and releases on clock edges only.
     - Every run models the two-stage synchronizer exactly and checks each ready against it, so a reset that asserts early fails. The crossing check of sign-off passes on the routed top (runs top_signoff_07, top_signoff_10 and top_signoff_12).
   * - S4
     - The two clocks are timed as if their pins rise together. A chip that delivers cfg_clk 60 ps after clk turns 5 ps of hold slack on a core to register-file path into -55 ps, and neither the block's sign-off nor the chip's timing model shows it.
     - medium
     - A skew of at most 30 ps between the clk and cfg_clk pins, either way, is an integration requirement ('Integration notes', section 'Clocks'). The top's constraints add it to the setup and hold uncertainty between the two clocks (57 ps and 38 ps).
     - The early sign-off run of the top's constraints, and the top's timing in sign-off once it is routed.
   * - S5
     - The block's drc (release 1.0, run top_signoff_10) found 9,002 markers of M4.W.3 in the 192 of its 960 windows that it ran, and other draws as many. Each was the M4 pad of a VIA45 array that the slice's macro grid draws where a 0.312 um M5 strap crosses an SRAM's M4 supply pin. The grid generator makes that pad the whole crossing, 96 nm tall, an even multiple of M4's 24 nm minimum width, which the rule forbids. The slice's own drc draws the SRAM's LEF pins under the pads and so passed. In the block the pins are not drawn, and the pads stood alone in the slice's GDS.
     - medium
     - A stage after the slice's grid (flow/rrc_slice/sram_pads.tcl) gives each of those 11,880 vias a 72 nm M4 pad flush with the pin's lower edge and moves its five cuts 12 nm down into the pad's middle, so that every M4 shape on a pin lies inside it with its edges on the 24 nm grid. The stage fails on any M4 shape over an SRAM supply pin that is an even multiple of 24 nm tall, off the grid or outside the pin. No option of the grid's via command changes that pad.
     - The block's drc with seeds 1 to 8 on the layout of release 1.1: no judged marker, in 570 of its 960 windows (runs/sram_pads_01.rst and runs/release_1_1.rst). The slice's drc with seeds 1 to 9 (117 of 198 windows): no judged marker, and stock markers only in rules that release 1.0's slice already had. ``make check-sram-pads-bad`` runs the stage's check on the grid as drawn before the stage and requires it to fail (11,880 illegal shapes), in make signoff's own checks.
