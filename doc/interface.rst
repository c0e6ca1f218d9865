Interface
=========

Giessenite-RRC has four streaming ports on valid/ready handshakes, an AXI4-Lite configuration port and the clock, reset and scan pins. A transfer takes place on a rising clock edge at which both valid and ready are high. Every stream carries its beats in codeword order. Values are two's complement and position 0 of a beat sits in its least significant bits. In functional mode no output of the block depends on an input in the same cycle.

Block ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Function
   * - clk
     - in
     - 1
     -
     - east
     - core clock, 889 ps
   * - rst_n
     - in
     - 1
     - clk
     - east
     - core reset, active low, asynchronous to the block
   * - cfg_clk
     - in
     - 1
     -
     - west
     - configuration clock, clk divided by two outside the block
   * - cfg_rst_n
     - in
     - 1
     - cfg_clk
     - west
     - configuration reset, active low, asynchronous to the block
   * - det_llr_valid, det_llr_ready
     - in, out
     - 1, 1
     - clk
     - north
     - detector LLR stream handshake
   * - det_llr_data
     - in
     - 80
     - clk
     - north
     - sixteen 5-bit detector LLRs
   * - det_prior_valid, det_prior_ready
     - out, in
     - 1, 1
     - clk
     - north
     - prior stream handshake
   * - det_prior_data
     - out
     - 80
     - clk
     - north
     - sixteen 5-bit priors
   * - dec_llr_valid, dec_llr_ready
     - out, in
     - 1, 1
     - clk
     - south
     - combined LLR stream handshake
   * - dec_llr_data
     - out
     - 288
     - clk
     - south
     - forty-eight 6-bit combined LLRs
   * - dec_app_valid, dec_app_ready
     - in, out
     - 1, 1
     - clk
     - south
     - a-posteriori LLR stream handshake
   * - dec_app_data
     - in
     - 336
     - clk
     - south
     - forty-eight 7-bit a-posteriori LLRs
   * - axi_awvalid, axi_awready, axi_awaddr[11:0]
     - in, out, in
     -
     - cfg_clk
     - west
     - write address channel
   * - axi_wvalid, axi_wready, axi_wdata[31:0], axi_wstrb[3:0]
     - in, out, in, in
     -
     - cfg_clk
     - west
     - write data channel
   * - axi_bvalid, axi_bready, axi_bresp[1:0]
     - out, in, out
     -
     - cfg_clk
     - west
     - write response channel
   * - axi_arvalid, axi_arready, axi_araddr[11:0]
     - in, out, in
     -
     - cfg_clk
     - west
     - read address channel
   * - axi_rvalid, axi_rready, axi_rdata[31:0], axi_rresp[1:0]
     - out, in, out, out
     -
     - cfg_clk
     - west
     - read data channel
   * - scan_en
     - in
     - 1
     -
     - east
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 21, 21
     -
     - east
     - scan chains

The AXI4-Lite port has no protection signals. Scan chain 4s + c (0 to 15) is chain c of slice s, chains 16 to 19 hold the top's clk registers and chain 20 its cfg_clk registers.

Beat formats
------------

.. list-table::
   :header-rows: 1

   * - Stream
     - Beats in a pass
     - Beat n holds positions
     - Field q
   * - det_llr_data
     - 2,304
     - 16n to 16n + 15
     - bits 5q + 4 to 5q, LLR of position 16n + q
   * - det_prior_data
     - 2,304
     - 16n to 16n + 15
     - bits 5q + 4 to 5q, prior of position 16n + q
   * - dec_llr_data
     - 768
     - 48n to 48n + 47
     - bits 6q + 5 to 6q, combined LLR of position 48n + q
   * - dec_app_data
     - 768
     - 48n to 48n + 47
     - bits 7q + 6 to 7q, a-posteriori LLR of position 48n + q

Commands
--------

Firmware runs the block by writing the COMMAND register. The block runs one command at a time. A command is accepted with an OKAY response, and STATUS.busy then reads 1 until the command has completed. A write to COMMAND is answered with SLVERR, and has no effect, in each of these cases:

- STATUS.busy is 1 or STATUS.core_reset is 1.
- The op field is 0 or 7.
- The slot field is 3 for CAPTURE or WRITE_WEIGHT.
- WRITE_WEIGHT names a slot whose valid bit is 0.
- CAPTURE, UPDATE or WRITE_WEIGHT is written while STATUS.combine_open is 1.

.. list-table::
   :header-rows: 1

   * - Op
     - Name
     - Action
   * - 1
     - NEW_SECTOR
     - Clears every slot's valid bit and weight, prior_valid, combine_open and COUNT0 to COUNT2.
   * - 2
     - CAPTURE
     - Clears the valid bit and weight of slot k (the slot field), accepts 2,304 det_llr beats into slot k and sends 2,304 det_prior beats. The priors are the stored extrinsics if prior_valid is 1, and zero otherwise. The command completes when both streams are complete, and then sets the valid bit of slot k and its weight to the INIT_WEIGHT value that was latched with the command.
   * - 3
     - COMBINE
     - Sends 768 dec_llr beats, C = sat6((W0 L0 + W1 L1 + W2 L2 + 16) >>> 5) for each position, with the product of an invalid slot taken as zero. Sets combine_open on completion.
   * - 4
     - EXTRINSIC
     - Accepts 768 dec_app beats, stores E = sat5(A - C) for each position, with C as COMBINE computes it, and counts per valid slot r the positions where the sign bits of Lr and A differ. On completion COUNT0 to COUNT2 hold the counts, 0 for an invalid slot, prior_valid is set and combine_open is cleared.
   * - 5
     - UPDATE
     - Sets Wr = max(floor, 63 - min(63, (Dr x slope) >> 10)) for each valid slot r, with Dr from COUNTr and slope and floor latched with the command. Invalid slots get weight zero.
   * - 6
     - WRITE_WEIGHT
     - Sets the weight of slot k to the weight field.

Every field of a command, INIT_WEIGHT and UPDATE included, is latched when the command is accepted, so later register writes do not change a running command. combine_open exists because EXTRINSIC recomputes C: a capture or a weight change between a combine and its extrinsic pass would make the stored extrinsics differ from A minus the C that the decoder received.

Counted in clk cycles from the edge at which the COMMAND write takes effect, a pass raises the ready or valid of each of its streams (det_llr_ready and det_prior_valid, dec_llr_valid, dec_app_ready) within 20 cycles. STATUS.busy reads 0 within 24 clk cycles of the last beat of a pass, within 40 of that edge for UPDATE, and within 8 for NEW_SECTOR and WRITE_WEIGHT: a STATUS read whose address is taken at or after the bound returns busy 0. With the beat counts and the partners' rates, these bounds give firmware a time-out.

Registers
---------

Addresses are byte addresses on the 12-bit AXI address. Bits 1 and 0 of the address are ignored. axi_wstrb is ignored and every write updates the whole register. A read of an unmapped address returns zero with SLVERR, and a write to an unmapped or read-only address is answered with SLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - ID
     - RO
     - 31:0 value 0x52524301
     - 0x52524301
   * - 0x004
     - COMMAND
     - RW
     - 2:0 op, 5:4 slot, 13:8 weight. A read returns the last accepted command.
     - 0
   * - 0x008
     - STATUS
     - RO
     - 0 busy, 1 core_reset, 4:2 slot valid bits, 5 prior_valid, 6 combine_open
     - 0 after a core reset
   * - 0x00C
     - INIT_WEIGHT
     - RW
     - 5:0 initial weight
     - 32
   * - 0x010
     - UPDATE
     - RW
     - 7:0 slope, 13:8 floor
     - slope 16, floor 4
   * - 0x014, 0x018, 0x01C
     - WEIGHT0 to WEIGHT2
     - RO
     - 5:0 weight of slot 0 to 2
     - 0 after a core reset
   * - 0x020, 0x024, 0x028
     - COUNT0 to COUNT2
     - RO
     - 15:0 disagreements of slot 0 to 2 in the last extrinsic pass
     - 0 after a core reset

Unused bits read as zero. STATUS, WEIGHT and COUNT show core state and keep it through a configuration reset. While STATUS.busy is 1, a field that the running command changes reads its old or its final value, and the slot of a CAPTURE may also read valid 0 and weight 0. Every field is final once busy reads 0.

AXI4-Lite handshakes
--------------------

The slave holds at most one write and one read. axi_awready is high while no write address is held and no write response waits, and axi_wready likewise for write data. A write takes effect at the cfg_clk edge after the one at which the later of its address and data is taken, and axi_bvalid is high from that edge until the edge at which axi_bready is high. axi_arready is high while no read response waits, and axi_rvalid rises in the cycle after the address is taken. A read whose address is taken at the same edge as a write to the same register takes effect returns the value from before the write, and a STATUS read taken at the edge at which a COMMAND write takes effect returns busy as it was before the write. The response is OKAY (0) or SLVERR (2).

Streams
-------

det_llr_ready is high only while a CAPTURE command still expects detector beats, so a beat offered at any other time waits. det_prior_valid, dec_llr_valid and dec_app_ready are high only while their command runs. Each receiver can hold its ready low for any time, at any point in a pass. The block then holds its valid and data and loses or repeats no beat. The detector and the decoder hold valid and data from the cycle in which they offer a beat until it is taken. With dec_llr_ready high from the first accepted beat to the last, whatever it was before, COMBINE sends one beat every cycle, and its 768 beats take 768 cycles from the first to the last. With dec_app_valid held high, EXTRINSIC takes one beat every cycle, and 768 beats take 768 cycles.

Resets
------

Each reset input passes through a two-stage synchronizer in its own clock domain. Its output asserts and releases on clock edges of that domain only. The block is in core reset or configuration reset while that output is asserted. A reset takes effect only while its clock runs, and each reset input must be held low for at least two cycles of its clock. At power-on both resets must be asserted together for at least two cfg_clk cycles while both clocks run, because the command toggles are cleared only when the register file sees both resets asserted at a cfg_clk edge.

While the core is in reset, det_llr_ready, det_prior_valid, dec_llr_valid and dec_app_ready are low, every in-flight beat is dropped, and the sequencer, slices and spine return to idle. Every slot's valid bit and weight, prior_valid, combine_open and COUNT0 to COUNT2 are cleared, and STATUS.core_reset reads 1. The register file keeps its values. A command that is still running is abandoned and STATUS.busy reads 0. A command accepted in the cfg_clk cycle in which the core enters reset is dropped in the same way. After the core reset ends, the streams stay idle until the next command, which can be written in the first cfg_clk cycle after STATUS.core_reset reads 0.

While the register file is in configuration reset, axi_awready, axi_wready, axi_arready, axi_bvalid and axi_rvalid are low, a held request or response is dropped, and every register returns to its reset value. The core keeps running. A command that is running goes on to completion, and STATUS.busy reads 1 until it does. No configuration reset creates, repeats or cancels a command that the core has taken. A COMMAND write whose response a configuration reset drops may or may not run.

Clocking
--------

cfg_clk is clk divided by two outside the block, with each rising edge of cfg_clk on a rising edge of clk. The two clocks are timed together. The rising edges of clk and cfg_clk must arrive at the block pins within 30 ps of each other, in either order, and the block's constraints add that skew to the uncertainty between the two clocks. In shift mode (scan_en 1) clk and cfg_clk both run at 100 MHz.

Slice ports
-----------

rrc_slice is the hardened partition that is placed four times. Every input is registered inside the slice at its first edge, and every output comes from a register. The latencies below count clock cycles from the cycle in which a request is on the slice inputs to the cycle in which its result is on the slice outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - clock and synchronous reset, active low
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - scan shift enable and the slice's four chains
   * - seq_valid
     - in
     - 1
     - read request for one word, combine or extrinsic
   * - seq_ext
     - in
     - 1
     - 1 for an extrinsic request
   * - seq_addr
     - in
     - 10
     - word address 0 to 767
   * - seq_clear
     - in
     - 1
     - clears the disagreement counters
   * - app_data
     - in
     - 84
     - twelve 7-bit a-posteriori LLRs, lane l at bits 7l + 6 to 7l, with an extrinsic request
   * - cmb_valid, cmb_data
     - out, out
     - 1, 72
     - twelve 6-bit combined LLRs of a combine request, lane l at bits 6l + 5 to 6l
   * - cap_valid, cap_slot, cap_addr, cap_phase
     - in
     - 1, 2, 10, 2
     - one captured group for slot cap_slot, word cap_addr, local group cap_phase (0, 1, 2) of the word
   * - cap_data
     - in
     - 20
     - four 5-bit LLRs of the group, index i at bits 5i + 4 to 5i
   * - pri_req, pri_zero, pri_addr, pri_phase
     - in
     - 1, 1, 10, 2
     - prior request for group pri_phase of word pri_addr, zero when pri_zero is 1
   * - pri_valid, pri_data
     - out, out
     - 1, 20
     - four 5-bit priors, index i at bits 5i + 4 to 5i
   * - wgt_weight, wgt_valid
     - in
     - 18, 3
     - weight of slot r at bits 6r + 5 to 6r, and the slot valid bits
   * - cnt_count
     - out
     - 42
     - disagreement count of slot r at bits 14r + 13 to 14r

Lane l of word w holds local group j = 3w + l / 4, index i = l mod 4. A combine request gives cmb_valid and cmb_data 7 cycles later (8 at six lanes), and an extrinsic request writes its extrinsic word without an output. A prior request gives pri_valid and pri_data 5 cycles later. Only a request with pri_phase 0 reads the extrinsic store, and requests with phases 1 and 2 of the same word use the word that it read, so the three phases of a word are requested in order. Captured groups of a word arrive in phase order, and phase 2 writes the word. seq_clear must come at least one cycle ahead of the first extrinsic request of a pass, and cnt_count is final 10 cycles after the last extrinsic request. wgt_weight and wgt_valid change only while no request is in flight, and at least 2 cycles ahead of the next request. The slice's rst_n reaches it through one spine register, so that it leaves reset in the same cycle relative to the sequencer as its requests arrive.
