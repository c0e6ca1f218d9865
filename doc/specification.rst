Specification
=============

Giessenite-RRC is the soft-LLR retry combiner in the read-recovery path of a nearline disk controller. When a sector fails LDPC decode, the block keeps the three latest reads of its 36,864-position codeword as 5-bit detector LLRs and combines them, each scaled by a 6-bit reliability weight, into 6-bit LLRs for the decoder. After each failed decode it turns the decoder's a-posteriori LLRs into extrinsics and streams them to the trellis detector as priors for its next pass over a read. The controller holds two combiners, one for each actuator, and each of them is one instance of this block.

The block is built in ASAP7 for 1.125 GHz (889 ps) at the SS corner (0.63 V, 100 C). It consists of four placements of one hardened slice (rrc_slice), each holding twelve SRAM macros, around a spine (rrc_top) that holds the port pipelines, the retry sequencer, the weight update and the registers. In all it holds about 58,000 placed function cells, 1,216 spare cells for metal-only changes and 48 macros. Its ports, beat formats, commands, registers and resets are specified in Interface, and the slice port contract in its section 'Slice ports'.

Data organization
-----------------

Positions p run from 0 to 36,863 in codeword order, and a group is four consecutive positions. Slice s owns the groups g with g mod 4 = s, which is 2,304 groups or 9,216 positions. Inside a slice, three consecutive local groups form one word of twelve 5-bit values, so a stored read takes 2,304 / 3 = 768 words and fills three banks of 256 words. Lane l of a word occupies bits 5l + 4 to 5l, and bits 63:60 of each macro word are written as zero. Divisions in the table are integer divisions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Formula
     - Range
   * - group
     - g = p / 4
     - 0 to 9,215
   * - index in group
     - i = p mod 4
     - 0 to 3
   * - slice
     - s = g mod 4
     - 0 to 3
   * - local group
     - j = g / 4
     - 0 to 2,303
   * - word
     - w = j / 3
     - 0 to 767
   * - lane
     - l = 4 (j mod 3) + i
     - 0 to 11
   * - bank
     - b = w / 256
     - 0 to 2
   * - address
     - a = w mod 256
     - 0 to 255

The detector streams 16 positions per beat. Beat n holds groups 4n to 4n + 3, so slice s receives its local group n (20 bits) from each beat, and the capture packer writes word n / 3 when the third group of the word (phase 2) arrives. The decoder streams 48 positions per beat, and beat t is word t of every slice. Field q = 16k + 4s + i of a decoder beat is lane 4k + i of slice s. The four slices work in lockstep on the same word, so the reorder in the spine is a fixed interleave of wires.

Macros
~~~~~~

Each slice holds twelve fakeram_256x64 macros, single-port memories of 256 words by 64 bits. A macro measures 16.72 x 42 um, has all 139 signal pins on M4 along one 42 um edge and obstructs M1 to M4. The twelve macros form four stores of three banks. Stores 0, 1 and 2 hold the reads of slots 0, 1 and 2, and store 3 holds the extrinsics.

The kit's simulation model of this macro ORs each write into the old word and starts as X. The project simulates the macro with a model of its making (models/fakeram_256x64.sv), which overwrites the word on a write and gives X on rd_out after a cycle with ce_in low, and names that model for sign-off. The macro's timing model is an abstract with a single typical table, so the macro timing figures below are estimates.

Operation
---------

The block works in passes, each started by one command (Interface, section 'Commands').

.. list-table::
   :header-rows: 1

   * - Pass
     - Beats
     - Slot stores
     - Extrinsic store
     - Ports
   * - capture
     - 2,304
     - write one slot, one word every third beat
     - read for priors, one word every third beat, when prior_valid is 1
     - det_llr in, det_prior out
   * - combine
     - 768
     - read all three, one word per beat
     - idle
     - dec_llr out
   * - extrinsic
     - 768
     - read all three, one word per beat
     - write one word per beat
     - dec_app in
   * - weight update or weight write
     - none, a few cycles
     - idle
     - idle
     - none
   * - new sector
     - none
     - idle
     - idle
     - none

The retry sequencer runs one pass at a time, so each macro sees at most one access in a cycle and the stores need no arbitration. In a combine or extrinsic pass each slot reads bank w / 256 of its store. The extrinsic write of word w reaches store 3 while the reads of later words are in progress, which is safe because those reads go to other macros.

Retry sequence
~~~~~~~~~~~~~~

A sector's recovery starts with a new sector, which clears all slots. Each read of the sector is captured into a slot, and a combine pass sends the combined LLRs to the decoder. If the decoder fails, the extrinsic pass takes its a-posteriori LLRs back, stores the extrinsics and counts for each read the positions where its sign disagrees with the decoder. The weight update turns these counts into new weights, and the next capture streams the stored extrinsics to the detector as priors while it takes the new read. A new read replaces the oldest slot, and a re-detection pass replaces the slot of the read that was re-detected. The firmware steps are given in Integration notes, section 'Firmware sequence'.

Slots, weights and priors
~~~~~~~~~~~~~~~~~~~~~~~~~

Each slot has a valid bit. It is cleared by a new sector and at the start of a capture into the slot, and set when that capture completes. The completing capture also loads the slot's weight from the initial weight latched with the command (32 by default, which is 1.0). The lane array forces the product of an invalid slot to zero with a select instead of relying on its zero weight, because an unwritten macro word is X in simulation and X times zero is still X. The disagreement counters of an invalid slot stay at zero. Priors are zero until the first extrinsic pass of a sector has completed (STATUS.prior_valid).

After a completed combine pass, a capture, a weight update or a weight write is refused with SLVERR until an extrinsic pass completes or a new sector starts (STATUS.combine_open). The extrinsic pass recomputes C from the stored reads and weights, and it must see the same slots and weights that produced the C the decoder received, or the stored extrinsics would differ from A - C. A repeated combine is allowed because it gives the same C.

Arithmetic
----------

LLRs are two's complement. sat6 clamps to [-32, 31], sat5 clamps to [-16, 15], and >>> is an arithmetic shift right.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Symbol
     - Bits
     - Range
   * - detector LLR
     - L
     - 5, signed
     - -16 to 15
   * - weight, in units of 1/32
     - W
     - 6, unsigned
     - 0 to 63
   * - product
     - W L
     - 11, signed
     - -1,008 to 945
   * - sum of three products
     -
     - 13, signed
     - -3,024 to 2,835
   * - combined LLR
     - C
     - 6, signed
     - -32 to 31
   * - a-posteriori LLR
     - A
     - 7, signed
     - -64 to 63
   * - difference
     - A - C
     - 8, signed
     - -95 to 95
   * - extrinsic
     - E
     - 5, signed
     - -16 to 15
   * - disagreement count of one slice
     -
     - 14, unsigned
     - 0 to 9,216
   * - count summed over the slices
     - D
     - 16, unsigned
     - 0 to 36,864
   * - slope, floor
     -
     - 8 and 6, unsigned
     - 0 to 255, 0 to 63

The block computes:

- C = sat6((W0 L0 + W1 L1 + W2 L2 + 16) >>> 5), with the product of an invalid slot taken as zero.
- E = sat5(A - C).
- A disagreement of a valid read r is a position where the sign bit of Lr differs from the sign bit of A. Each slice counts them per read during the extrinsic pass.
- Wr = max(floor, 63 - min(63, (Dr x slope) >> 10)) for each valid slot r, and 0 for an invalid slot.

The product Dr x slope needs 24 bits. The penalty is clamped to 63 before the subtraction so that a large count cannot wrap the 6-bit result and give a worse read a higher weight. At the default slope of 16 and floor of 4, a read with no disagreement gets 63 (1.97), and a read reaches the floor at 3,776 disagreements (3,776 x 16 >> 10 = 59), about 10% of the codeword.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Function
   * - rrc_top
     - rrc_spine
     - spine pipeline, reorder, output skid buffer, APP input buffer, prior output buffer
   * - rrc_top
     - rrc_sequencer
     - retry sequencer, pass control, credits, slot valid bits
   * - rrc_top
     - rrc_weight_update
     - count-to-weight update and weight registers (clk domain)
   * - rrc_top
     - rrc_registers
     - AXI4-Lite slave and register file (cfg_clk domain)
   * - rrc_slice
     - rrc_capture
     - capture packer and prior unpacker
   * - rrc_slice
     - rrc_lane_array, rrc_lane
     - bank select, multiply, three-input sum, saturate, subtract
   * - rrc_slice
     - rrc_disagreement
     - per-read disagreement counters
   * - rrc_slice
     - rrc_bank_control
     - macro addresses, enables and write data for the twelve macros
   * - both
     - rrc_sram, rrc_clock_gate, rrc_sync, rrc_reset_sync
     - wrappers for the macro, the ICGx1_ASAP7_75t_R clock gate, the two-stage synchronizer and the reset synchronizer built on it

Sizing and throughput
---------------------

The sizing parameter is LANES in rrc_pkg, the number of lanes per slice, set to 12. Trial synthesis may choose from 6 to 12, but the lane count must divide the 12-value word so that each slice finishes a word in a whole number of cycles and the four slices stay in lockstep on one decoder beat. Only 6 and 12 do this. The interface widths do not depend on LANES.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cycles per word
     - Combine pass (cycles)
     - combine_cycles x lanes
     - Latency (cycles)
   * - 12
     - 1
     - 768
     - 9,216
     - 7
   * - 6
     - 2
     - 1,536
     - 9,216
     - 8

At 12 lanes the four slices handle 4 x 12 = 48 positions a cycle, which is one decoder beat, so a combine pass over 36,864 positions takes 768 cycles. A capture pass takes 2,304 cycles at one detector beat a cycle. The workload run of the top-level testbench prints FIGURE combine_cycles, the clock cycles of one combine pass with dec_llr_ready held high, counted from the first accepted beat to the last with both included, and FIGURE lanes. The goal is combine_cycles x lanes at most 9,216.

The first estimate was about 24,000 cells per slice and 14,000 of the top's own, or 4 x 24,000 + 14,000 = 110,000 placed cells. The first synthesis of the slice at 12 lanes, the largest lane count allowed, gave 7,575 cells (run slice_synth_01), and the frozen RTL gives 7,582 (slice_signoff_07). The planned size of a slice is therefore about 7,600 cells, and its limit is twice that, 15,200 cells. The function is complete at this size, so the slice is neither padded nor cut. The top's own synthesis gives 15,732 cells (top_signoff_12), of which the output skid buffer alone holds about 13 x 288 = 3,744 bits.

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Synthesis
     - After routing
     - Run
   * - rrc_slice
     - 24,000
     - 7,582
     - 9,010, and 192 spare cells
     - slice_signoff_16
   * - rrc_top, own cells
     - 14,000
     - 15,732
     - 22,138, and 448 spare cells
     - top_signoff_16
   * - block
     - 110,000
     - 46,060
     - 4 x 9,010 + 22,138 = 58,178, and 1,216 spare cells
     -

Combine pipeline
----------------

The combine path sets both the clock and the latency. Edges are counted from E0, the clock edge at which the macros sample the read address. A request passes the slice input register and the bank-control register before E0, which with E1 to E4 gives the slice latency of 7 cycles stated in Interface, section 'Slice ports'.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Registered result
   * - E1
     - slice, beside each slot row
     - read word after the three-bank select
   * - E2
     - slice, lane array
     - three 11-bit products
   * - E3
     - slice, lane array
     - sum, rounded and saturated to 6 bits
   * - E4
     - slice, spine-facing edge
     - slice output register
   * - E5
     - spine, beside the slice
     - spine stage
   * - E6
     - spine, south end
     - spine stage and reorder
   * - E7
     - south edge
     - dec_llr_data output register

From E0 to the block output the latency is 7 cycles in each slice, against the limit of 8, which leaves one cycle in reserve. Near slices have the same stages as far slices, so the four words of a beat reach E7 together. At 6 lanes the second half of a word leaves a cycle later, and the latency becomes 8 with no reserve.

The macro access is 218 ps in its model, 240 ps with the 10% derate that the macro carries. The E0 to E1 stage therefore leaves 889 - 240 - 27 = 622 ps, less the register setup, for the three-bank select and the wire to the register beside the slot row (estimate). The longest run along the spine is from the decoder-side pins of an upper slice to the south strip, up to 12 + 190 + 95, or about 300 um (estimate), and it has the E5 to E6 cycle to itself.

Credits and buffers
-------------------

The decoder can drop dec_llr_ready at any time. The sequencer issues a combine read only while it holds a credit, and the credits equal the free entries of the output skid buffer at the south edge, so each read in flight has an entry waiting for its beat. A credit is taken when a read is issued and returned when a beat leaves the buffer. The buffer holds as many beats as this round trip lasts in cycles, so that a pass with dec_llr_ready held high runs at one beat a cycle. One spine register to the slice, 7 cycles in the slice, E5 to E7 and the credit return make about 13 cycles at 12 lanes (estimate). The depth is a parameter that follows the stage count of the RTL.

The extrinsic pass pops dec_app beats from a small buffer at the south edge and sends each beat's 84 bits per slice with its read request. The slice delays them to meet the recomputed C at the subtract stage. dec_app_ready comes from a register.

Capture needs no credit. The slices take one group per cycle without stalling, so det_llr_ready is a registered pass state that is high while the capture still expects beats. Priors use credits and an output buffer at the north edge in the same way as the combine path. Their round trip is shorter, because a prior request takes 5 cycles in the slice, and the buffer is sized by the same rule.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin side
     - Period
     - Registers
   * - clk
     - east
     - 889 ps
     - core, spine and slices
   * - cfg_clk
     - west
     - 1,778 ps
     - AXI4-Lite slave and register file

cfg_clk is clk divided by two outside the block, with each rising edge of cfg_clk on a rising edge of clk. The two are related clocks and are timed together. A path from cfg_clk to clk is captured at the clk edge 889 ps after its launch, and a path from clk to cfg_clk is launched at most 889 ps before the cfg_clk edge that captures it. The rising edges of both clocks must reach the block pins within 30 ps of each other, in either order (Interface, section 'Clocking'). The constraints add these 30 ps to the uncertainty between the two clocks, which gives 57 ps for setup and 38 ps for hold on the crossing paths. The cfg_clk tree is balanced to the mean arrival of clk at the top's own registers (section 'Clock balance').

A command crosses to the core as a request toggle in the register file and returns as an acknowledge toggle in the core. An accepted COMMAND write flips the request and latches the command fields, INIT_WEIGHT and the UPDATE fields into a command register that changes only with the next accepted command. The core copies the request at each clk edge, and a command is pending while this copy differs from the acknowledge. The sequencer starts a pending command from its idle state and takes the command register at the same edge. That register is stable by then, because no command can be accepted while busy reads 1. The core flips the acknowledge once the pass has completed and its status (slot valid bits, weights, counts, prior_valid and combine_open) has been updated. STATUS.busy reads 1 while the request and the acknowledge differ. These paths have no synchronizer, because the clocks are related.

Resets
------

rst_n resets the core (sequencer, weight update, spine and slices), and cfg_rst_n resets the register file and the AXI4-Lite slave. What each does alone is specified in Interface, section 'Resets'.

Each reset input drives an rrc_reset_sync clocked by the domain it resets. This is a plain two-stage synchronizer (rrc_sync) whose flops have no asynchronous clear and are not scanned, so assertion is synchronized as well as release, and a reset takes effect only while its clock runs. The gated ready and valid outputs, the synchronous resets and the clock-gate enables of the domain therefore change on clock edges only. The synchronizer output gates the ready and valid outputs directly. The logic behind them takes its reset from one register stage later, and the reset is ORed into each clock-gate enable so that registers behind a gate see it. The ports thus close a cycle before the logic is reset and open at the edge where it leaves reset, so no port takes a transfer for logic in reset. The slices receive the core reset through one spine register, the same stage that their requests pass, so a slice leaves reset in the same cycle relative to the sequencer as its first request arrives. Apart from the synchronizer stages all registers use synchronous reset, because no ASAP7 scan flop has an asynchronous one. Data registers have no reset, and a data output can be X while its valid is low.

The command toggles are reloaded as follows while a reset is asserted. Each domain reads the other's reset as a timed path.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Request (register file)
     - Captured copy (core)
     - Acknowledge (core)
   * - core reset alone
     - kept
     - follows the request
     - loaded from the request
   * - configuration reset alone
     - loaded from the captured copy
     - follows the request
     - kept
   * - both
     - 0
     - 0
     - 0

In a core reset the copy and the acknowledge follow the request, so STATUS.busy reads 0 and a running command, or one accepted in the cycle the core enters reset, is dropped. In a configuration reset the register file reloads the request from the core's captured copy and not from the acknowledge. A running pass therefore keeps busy at 1 until it completes, and the core sees no change of the request, so no phantom command appears. When the register file sees both resets asserted at a cfg_clk edge, it clears the request and raises a flag for one cfg_clk cycle, and the core clears its copy and acknowledge from that flag. Both domains thus clear the toggles on the same view of the two resets, which also gives them a known value at power-on. A core reset as short as two clk cycles can overlap a configuration reset only between two cfg_clk edges. The register file then sees each reset alone, the core keeps following the request, and the toggles stay equal.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - cfg_clk
     - scan_en
   * - func
     - 889 ps
     - 1,778 ps
     - 0
   * - shift
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - 1

The block is full scan. All registers except the reset synchronizer stages and the macros are scan flops. ASAP7's scan flops (SDFHx1 and larger) have only an inverted output, so each stage of a chain inverts the data it passes on. A chain stays within one clock domain and one level. A slice has four chains, stitched by location after a first placement, and the top brings them out to block ports unchanged, so the chains of the four slices are identical. The top adds four chains for its clk registers and one for its cfg_clk registers, which makes 4 x 4 + 4 + 1 = 21 chains, numbered as in Interface, section 'Block ports'.

The top's chains are stitched by location after a first placement and ordered again once the clock tree is built, because a step between flops on different leaves of the tree crosses their skew and needs hold buffers. Each chain keeps its scan_in and scan_out pins and its first and last flop. The other flops of a domain are walked along the tree, one subtree and one leaf at a time, with a nearest-neighbour walk inside each leaf. The next leaf is the nearest, with the hold that the step would cost counted as 20 um of wire per ps. The walk is then cut into chains whose lengths differ by at most one flop, and a new wire longer than 60 um gets a buffer. In release 1.4 the four clk chains hold 2,009 flops each and the cfg_clk chain 120, and 495 of the steps between flops change leaf, against 1,646 in the order after placement. The ordered chains are recorded beside the routed netlist (scan_chains_ordered.json), and the placed netlist keeps the order of its own record. The slice's chains keep the order of their stitch. Clock gates are ICGx1_ASAP7_75t_R behind rrc_clock_gate, with SE on scan_en, so that all gated clocks run in shift. scan_en reaches the scan flops and clock gates through a buffer tree.

Floorplan
---------

Slice
~~~~~

The slice is sized at 52% starting utilization, counted as standard cells plus macros over the core area. The first synthesis gave 1,086 um2 of cells (slice_synth_01), and 12 x 16.72 x 42 = 8,427 um2 of macros give a core of (1,086 + 8,427) / 0.52, about 18,300 um2. The core is 105.4 x 172.8 um, and with margins of 0.864 um at the sides and 1.08 um at the ends the die is 107.136 x 174.96 um, or 18,744.5 um2. The specification's goal for the die is at most 18,850 um2. The first estimate of 3,400 um2 of cells would have given a core of about 22,700 um2.

The macros stand upright in three columns of four along the slice's outer edge, one column per bank and one row per store. Rows stand at a pitch of 43.2 um, so the four take 3 x 43.2 + 42 = 171.6 um of the 172.8 um core height. Each macro is mirrored so that its pin edge faces the spine, and each column has a pin-access channel of 4 to 5 um on that side, which holds the bank select and the row's shared address and write-data buffers. With a channel of 4.88 um the columns stand at a pitch of 21.6 um, so columns and channels take 64.8 um of the 105.4 um core width and leave about 40 um for the lane array and the port registers. The lane array lies between the macros and the spine-facing edge, the capture packer near the detector-side pins and the output registers near the decoder-side pins. The macro inputs ask for 50 ps of hold, which costs a few buffers on each of the 12 x 74 = 888 non-clock macro inputs and is part of the cell estimate.

All slice ports lie on the spine-facing long edge. The detector-side groups (``cap_``, ``pri_``) sit on the upper half, and the decoder-side groups (``seq_``, ``app_``, ``cmb_``, ``cnt_``) on the lower half. clk is at the middle of the edge, with rst_n, ``scan_`` and ``wgt_`` beside it. The edge carries 314 signal pins over 175 um, one per 0.56 um against horizontal track pitches of 48 nm on M4 and 64 nm on M6, so the pin count does not constrain the outline.

Top
~~~

The top places the upper and lower pairs on either side of a vertical spine, with their spine-facing edges toward it. All instances are placed on the routing track grid.

.. list-table::
   :header-rows: 1

   * - Instance
     - Slice
     - Position
     - Orientation
   * - u_slice0
     - 0
     - upper left
     - R0
   * - u_slice1
     - 1
     - lower left
     - R0
   * - u_slice2
     - 2
     - upper right
     - MY
   * - u_slice3
     - 3
     - lower right
     - MY

The channel between upper and lower slices is 6.48 um wide and the spine 21.6 um, with a north strip of 6.48 um and a south strip of 23.76 um, inside core margins of 1.728 um at the sides and 2.16 um at the ends. The die is therefore 2 x 107.136 + 21.6 + 2 x 1.728 = 239.328 um wide and 23.76 + 2 x 174.96 + 6.48 + 6.48 + 2 x 2.16 = 390.96 um tall, or 93,567.7 um2. The specification's goal for the die is at most 94,000 um2.

.. list-table::
   :header-rows: 1

   * - Place
     - Contents
   * - north strip
     - detector pins and registers, prior output buffer
   * - south strip
     - decoder pins and registers, output skid buffer, APP input buffer
   * - west edge
     - AXI4-Lite pins, cfg_clk, cfg_rst_n
   * - east edge
     - clk, rst_n, scan_en and scan pins
   * - spine
     - spine pipeline stages, sequencer, weight update, register file

The flow puts a buffer on each input port before placement, and the placer may leave it anywhere between the pin and its loads. The block's timing views model each input pin with its whole net as one load, which reads hold optimistic when that net is long. The ``det_llr_`` and scan_in buffers, which the placer had left 46 to 144 um and 50 to 110 um from their pins, are therefore moved to their pins once the clock tree is built and balanced, before timing is repaired, so that the tree keeps its placement. The other groups' buffers lie a median of 2 to 4 um from their pins.

Spare cells
~~~~~~~~~~~

Both levels carry a reserve of spare cells in their base layers, so that a late fix of function or timing can be made by changing metal and vias alone. The reserve is part of the one slice layout, so all four placements of the slice carry it. Spare cells are never counted as function cells: every cell figure in the documents gives the two apart, and the size targets are those of the function.

The mix follows the cell functions that the routed netlists of release 1.1 use most. Counts are of logic cells by function, over all drive strengths and threshold flavours.

.. list-table::
   :header-rows: 1

   * - Function
     - rrc_slice
     - rrc_top
   * - scan flop (SDFH)
     - 1,750
     - 8,156
   * - inverter (INV)
     - 2,216
     - 3,939
   * - buffer (BUF)
     - 1,772
     - 2,845
   * - hold buffer (HB)
     - 0
     - 2,739
   * - AO32
     - 383
     - 771
   * - OA332
     - 20
     - 827
   * - full adder (FA)
     - 492
     - 125
   * - AO332
     - 588
     - 21
   * - OA222
     - 13
     - 588
   * - AO21
     - 383
     - 69
   * - AND2
     - 346
     - 95
   * - NOR2
     - 304
     - 45
   * - NAND2
     - 149
     - 29
   * - XOR2 and XNOR2
     - 73
     - 41
   * - OAI22 and AOI22
     - 14
     - 72
   * - clock gate (ICG)
     - 15
     - 231
   * - all logic cells
     - 9,349
     - 22,059

A cluster holds 16 cells, all in the RVT flavour.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Reason
   * - INVx1
     - 2
     - the most used logic function at both levels, for a change of polarity or a second inversion in one fix
   * - INVx4
     - 1
     - an inverter that can drive a long net
   * - BUFx2, BUFx4
     - 1 each
     - buffers of two drives, for a longer net or a setup fix by rebuffering
   * - NAND2x1, NOR2x1
     - 1 each
     - with the inverters, any small function of two inputs
   * - AOI22x1, OAI22x1
     - 1 each
     - the and-or and or-and gates (AO32, OA332, AO332, OA222) are the most used complex gates, and these two with an inverter give an AO22, an OA22 or a 2:1 multiplexer
   * - AO21x1
     - 1
     - the most used and-or gate of the slice, a gated term in one cell
   * - XOR2x2
     - 1
     - parity, compare and the lanes' arithmetic use XOR2 and XNOR2
   * - HB1xp67
     - 1
     - the hold buffer of the top's repair, for a hold fix
   * - SDFHx1
     - 2
     - the design's only kind of flip-flop, for a change that needs state or a pipeline stage
   * - TIELOx1
     - 1
     - ties every input of its cluster low
   * - TIEHIx1
     - 1
     - a constant one for a fix, its output open

Each cluster is three rows tall and 2.43 um wide, and is placed fixed. The count is about 2% of a level's logic cells after routing, and the spacing is set by the reach of a cluster, which must be at most 30 um from every logic cell to the nearest point of a full cluster on the routed layout. The clusters are placed after global placement, at a reach of 28 um in the slice and 25 um in the top, so that the cells that the clock tree and the repairs add later stay within the limit. Each cluster goes where it reaches the most logic cells that no cluster reaches yet, until every logic cell is reached and the level has its minimum count of clusters, and any further cluster goes to the logic cell farthest from all of them.

.. list-table::
   :header-rows: 1

   * - Level
     - Reach at placement
     - Clusters
     - Spare cells
     - Share of release 1.1 logic cells
   * - rrc_slice
     - 28 um
     - at least 12
     - 192
     - 2.1% of 9,349
   * - rrc_top
     - 25 um
     - at least 28
     - 448
     - 2.0% of 22,059

.. figure:: images/rrc_slice_spares.png
   :width: 240
   :alt: the routed slice's logic cells and its twelve spare clusters

   The slice's spare clusters (red, drawn enlarged) over its routed logic cells, from make picture-spares on release 1.2 (make_signoff_10).

.. figure:: images/rrc_top_spares.png
   :width: 300
   :alt: the routed top's logic cells and its 28 spare clusters in the spine and strips

   The top's spare clusters in the spine and strips, from make picture-spares on release 1.2 (make_signoff_10).

The block thus holds 4 x 192 + 448 = 1,216 spare cells. In the slice the clusters spread over all rows, the pin channels between the macro columns included. In the top they lie in the spine and in the north and south strips only, and none stands in the channel between the upper and lower slices or between a slice and the core edge. The port buffers and repeaters that the top places in that channel (52 cells in release 1.1, up to 106 um from the spine) are outside the reach rule and are reported apart.

Every input of a cluster, the flip-flops' D, SE, SI and CLK included, is tied to the cluster's TIELOx1, and every output is left open. The spare flip-flops are thus clocked by a constant, so the clock tree builder leaves them alone, and none is on a scan chain. Every spare except the flip-flops, and every tie net, is marked do-not-touch, so that no repair or buffering removes, resizes or uses them. The flip-flops keep no such mark, because on a flip-flop it stops the clock tree builder, and no repair reaches them, since nothing times a flip-flop with a constant clock. Cells are named spare_<cluster>_<n> and tie nets spare_<cluster>_tie, with two-digit numbers, n counting through the table above (14 is the TIELOx1 and 15 the TIEHIx1).

A metal-only change keeps every cell in its place, fill and taps included, and changes wires and vias only. In the slice it may change M1 to M6 and vias V1 to V5, but not the supply grid, the M6 supply pins or the signal pins, so that the abstract and the top stay as they are. In the top it may change M1 to M7 and vias V1 to V6, but not the M7 to M9 supply grid or the block's pins. A change in the slice reaches all four placements. A spare is taken into use by cutting its pins from the tie net and wiring them to the logic, and its output to the loads. A spare flip-flop takes its clock from the nearest leaf net of the register tree, whose buffer then drives one more sink. The change is proved by sign-off's equivalence of the routed netlist with the resynthesized RTL, by its frozen check against the released layout with the base layers kept and the changed layers named, and by timing of the routed layout at every corner.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - rrc_slice
     - M1 to M6, with a third of the M6 tracks kept free in horizontal bands
     - M1 and M2 rails, M5 and M6 straps, the M6 straps being the supply pins
   * - rrc_top
     - M1 to M7
     - M7 straps, M8 and M9 grid over the whole die

Over the 175 um height of a slice, M6 at 64 nm pitch has about 2,730 tracks, and the bands keep about a third of them for the top's routes across the slices, which the slice abstract leaves open. The largest group crossing the left slices is the AXI4-Lite port with 106 signals.

Power grid
~~~~~~~~~~

The top's M7 straps are placed at a pitch that lands on the slices' M6 supply pins in all four placements and also feeds the top's own rows, joined with the kit's cut pitches. The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared out as 0.75% (4.7 mV) inside a slice and 2.25% (14.2 mV) in the top, because the drops of the two levels add. Each macro is taken at 2 mW, which is 24 mW per slice and 96 mW for the block. In the slice-level analysis the supply is fed at the points where the top's M7 straps land on its M6 pins, not along the whole pin, so that the drop along the pins is counted. The slice abstract writes each M6 supply pin as pieces that meet halfway between those points, because the top's analysis places a block's current at the middle of each of its pin shapes. Each slice's current then enters the top's grid at the crossings, and the drop along the pins stays in the slice's own analysis.

Clock structure
---------------

clk enters on the east edge beside the channel between the right slices, runs along it to the die centre, and branches there to the four slice clock pins at the middle of each spine-facing edge. Insertion delay is at most 350 ps inside a slice and 595 ps from the block pin, which leaves 595 - 350 = 245 ps for the top. The top's share is planned at 225 ps, because a slice receives a slower clock edge in context than in its own run, and the remaining 20 ps covers that. The slice constraints set the clock input transition to the slowest that the top delivers at a slice pin. The macro clock pins hang on the register tree, not on a separate macro tree. Both levels build their trees from LVT buffers, so that their arrivals scale alike from SS to FF (a slice tree of RVT buffers came 18 ps early at FF once balanced at SS).

Clock balance
~~~~~~~~~~~~~

The mean clock arrival at the registers of each slice copy must lie within 10 ps of the mean arrival at the top's own clk registers, at SS and at FF. The top's tree builder makes the tree of its own registers under the register tap of the trunk, and the slice branch and the cfg_clk tree are then delayed to meet it, after the tree is built and before timing is repaired.

The slice's own build measures its insertion delay, the mean, earliest and latest register arrival after its clock pin, at SS and FF for pin slews of 20 and 40 ps (make handoff-slice, clock_insertion.txt). The top reads that file and takes the slice's insertion at the slew that its own tree gives each slice pin, so that no figure of the slice is set by hand. A new measurement redoes the top's clock stage, and make signoff fails when the routed top was balanced on a figure more than 3 ps from the routed slice's.

The delay cells are chosen from measured delays. Each candidate cell (BUFx2 and HB1 in RVT and LVT, HB2 and HB3 in LVT, HB4 in both) is inserted once in front of the branch's loads and once at the head of a chain, and its delay at both corners is read. The chain is the set of at most eight cells whose delays bring the worse of the two corners nearest the target, fewest cells first. Once inserted, the chain is corrected on measured arrivals a cell at a time: each cell is tried as every other candidate and taken out, and each candidate is tried at the head, until no change brings the worse corner nearer. The cells' delays scale from SS to FF by 0.45 to 0.55, less than the top's register tree at about 0.63, so a branch that needs much delay cannot meet both corners. The slice branch needs about 40 ps and lands within about 6 ps at both: in release 1.4 the four copies' means lie -2.8 to -4.1 ps from the top's own at SS and -7.1 to -8.3 ps at FF (own_checks_18). The cfg_clk tree needs about 290 ps and lands 22.8 ps late at SS and 12.3 ps early at FF, which its crossing paths' 38 ps of hold uncertainty cover.

Arrivals are read without derates on the wires of a trial global route, the slow corner as the late arrival and the fast corner as the early one. The estimate on those routes takes layer values fitted to sign-off's extraction (section 'Timing repair'), which bring the signal nets within 1% of it, but it still gives the clock nets 18% more capacitance, because the extraction sees the wider spacing of the clock routing rule. It puts the top's register tree about 38 ps late at SS and 19 ps late at FF against sign-off's extraction of the routed top. Each tree's mean is therefore taken less a lead of its own at each corner (CLOCK_ROUTE_LEAD_REGISTERS, _SLICES and _CFG). The leads are measured on a routed top by make clock-leads, and the settings name the runs that gave them.

Timing repair
~~~~~~~~~~~~~

The top's timing is repaired after the clock tree and again after global routing, on parasitics estimated from the global routes. Those routes are as long as the detailed routes that replace them, layer by layer within about 15% and in total within 0.5%. The router's own length report adds one gcell to every wire, which made them look 15% longer. The platform's layer values gave the estimate 10% more capacitance and 7% more resistance than sign-off's extraction on signal nets and 31% more capacitance on clock nets, because the estimate prices a crowded wire higher than the extraction does. The top therefore takes layer values fitted net by net to sign-off's extraction of release 1.3 (make route-correlation, flow/rrc_top/wire_rc.tcl). They are set after the wire values of placement, so that placement keeps its estimate.

Hold is repaired with a margin of 10 ps, and setup with a margin of 20 ps. Each is set from the difference, endpoint by endpoint, between the last repair's estimate and sign-off's extraction of a routed top (make hold-margin and make setup-margin). The hold margin is the 5 ps that flat hold must keep at FF plus the most that an endpoint repaired to within 7 ps of the margin lost (4.8 ps). The setup margin covers the spread of that difference at SS, where the extraction read up to 21 ps worse than the estimate on endpoints within 100 ps of failing. Both margins apply to the two repairs only, since the floorplan's setup repair would otherwise move the placement.

The slice copies' output budgets are held twice. After the clock tree, a second hold repair gives each top register that takes a slice output short of its -min plus the budget record's 10 ps and a further 12 ps (SLICE_BUDGET_LOSS) that shortfall as extra hold uncertainty, on the trial routes at FF. The routed top can still come out short, since the trial routes and the balance's leads move the allowance by several ps and the SS allowance is not read there. A stage after detailed routing therefore reads the budgets again in flat timing of the routed top and its four slices, on the top's extraction with the platform's rules (the same as sign-off's), one corner a session, as the budget check does (flow/rrc_top/budget_measure.tcl). Each path that falls short of the -min plus 12 ps (the rule's 10 ps and 2 ps for the new cells' estimated wires) gets a hold repair on that extraction, in the slice views' timing (flow/rrc_top/budget_eco.tcl). A clock uncertainty holds at both corners at once, so the register's extra uncertainty asks at FF for the path's present slack plus its shortfall, an SS shortfall taken at 0.56 of itself, the smallest ratio of FF to SS delay among the platform's hold cells. Every other cell stays locked, the new cells' nets alone are routed again, and the rows are filled again. The budgets are read after each of two rounds, and the stage fails if a path is still short.

Budgets
-------

One slice constraint set holds in all four contexts, with no per-instance variant. It starts with every slice port registered inside the slice and 60% of the period given to the top, counted from the mean clock arrival at the slice's registers. This gives 533 ps to the top's part of a slice-port path and 356 ps to the slice's part. Timing uses 5% on-chip variation on the cells and 10% on the macro, because the macro's model is typical only.

The plan allows one rebudget, from flat timing with extracted parasitics of the first full assembly, and the set was rebudgeted twice. The first rebudget, on that assembly, moved one group, the ``cmb_`` outputs, whose words run the length of the spine from the upper slices and are taken beside the lower ones: their -min went from 0 to -20 ps. The second, on the assembly of the frozen RTL, moved the same group again, to a -max of 580 ps and a -min of -35 ps, so that they give the top 580 ps and are held 35 ps past the mean clock arrival. Every other group keeps 533 ps and 0. The run record of the rebudget ('Slice port budgets') gives the slack of each port group (``seq_``, ``cap_``, ``pri_``, ``cmb_``, ``app_``, ``wgt_``, ``cnt_``, and clk, rst_n and ``scan_``) in each of the four contexts, before and after the first rebudget, the needs and allows after the second, and says which budgets moved and why.

Targets
-------

This document holds targets and estimates, and the measured size and outlines where they corrected the first estimate. Other measured figures are kept with the runs.

.. list-table::
   :header-rows: 1

   * - Target
     - Value
   * - setup uncertainty
     - 27 ps
   * - hold uncertainty
     - 8 ps
   * - input and output delay, detector
     - 355 ps
   * - input and output delay, decoder
     - 445 ps
   * - input and output delay, AXI4-Lite
     - 800 ps of the 1,778 ps period
   * - modes
     - functional, and scan shift at 100 MHz, with full scan and clock gating
   * - SLVT cells
     - at most 35% of cells
   * - clock insertion delay
     - at most 350 ps inside a slice and 595 ps from the block pin
   * - clock skew
     - at most 100 ps across the hierarchy
   * - static IR drop
     - within 3% per rail, taking 2 mW per macro
   * - slice size
     - about 7,600 cells planned, at most 15,200
   * - die area
     - at most 18,850 um2 a slice and 94,000 um2 for the block (goals)
