Integration notes
=================

Giessenite-RRC is delivered as one hard block, rrc_top, which contains four placements of the hardened slice rrc_slice. The controller instantiates it once for each actuator. The block's ports, commands and registers are given in Interface and its design in Specification. The chip must provide the clocks, resets, budgets, test access and supply described below.

Clocks
------

The block takes two clocks. clk (889 ps, 1.125 GHz) enters on the east edge and cfg_clk (1,778 ps) on the west edge. cfg_clk must be clk divided by two by a synchronous divider outside the block, with each rising edge of cfg_clk on a rising edge of clk, because the block times the two clocks together and has no synchronizer between them. The rising edges of clk and cfg_clk must reach the block pins within 30 ps of each other, in either order, at both corners. The block's constraints count on this skew and no more. The AXI4-Lite master must run on cfg_clk or on a clock of the same phase at the boundary.

Resets
------

rst_n and cfg_rst_n are active low and asynchronous to the block. Each enters a two-stage synchronizer clocked by the domain it resets, whose flops have no asynchronous clear. The block therefore sees a reset, and its end, two to three edges of that clock after the pin changes, and only while that clock runs. Transfers made in the cycles before a reset takes effect are dropped with the rest of the pass or request.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Effect when asserted alone
   * - rst_n
     - sequencer, weight update, spine and slices
     - The streams go idle, beats in flight are dropped, slots, weights, prior_valid, combine_open and counts are cleared, and a running command is abandoned. The register file keeps its values.
   * - cfg_rst_n
     - AXI4-Lite slave and register file
     - The AXI4-Lite port stops and drops held requests and responses, and the registers return to their reset values. The core keeps running, and a running command completes.

The full rules are in Interface, section 'Resets'. Each reset must be held low for at least two cycles of its clock with the clock running, which is 1,778 ps for rst_n and 3,556 ps for cfg_rst_n, so that at least one edge samples it cleanly. At power-on both resets must be asserted together, for at least two cfg_clk cycles while both clocks run, because the command toggles are only cleared while both resets are active. The block's outputs are unknown until then.

After both resets end, the AXI4-Lite port accepts transfers within three cfg_clk cycles. The first command can be written once STATUS.core_reset reads 0.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Side
     - Clock
     - External delay, in and out
     - Left to the block
   * - detector
     - ``det_llr_*``, ``det_prior_*``
     - north
     - clk
     - 355 ps
     - 534 ps
   * - decoder
     - ``dec_llr_*``, ``dec_app_*``
     - south
     - clk
     - 445 ps
     - 444 ps
   * - configuration
     - ``axi_*``, cfg_clk, cfg_rst_n
     - west
     - cfg_clk
     - 800 ps
     - 978 ps
   * - clock and test
     - clk, rst_n, scan_en, scan_in, scan_out
     - east
     -
     - shift mode only
     -

The external delay is the part of the period that the chip's logic may use outside the block. It is counted from the mean clock arrival at the block's registers, not from the clock pin. An input must reach its pin no later than the external delay after that arrival. For an output, the chip's path from the pin to its capturing register, with that register's setup, must fit in the external delay. The block meets its share with 27 ps of setup and 8 ps of hold uncertainty. The mean insertion delay from the clk pin to the block's registers is at most 595 ps, and its routed value is given in the flat timing reports. The chip's clock tree must deliver clk to the pin early by that amount so that the block's registers line up with the chip's.

Scan
----

The block has 21 scan chains on scan_in[20:0] and scan_out[20:0]. Chains 0 to 15 are the slices' chains, four per slice, brought out unchanged, and chains 16 to 20 belong to the top, as numbered in Interface, section 'Block ports'. Shift runs at 100 MHz on both clocks with scan_en at 1, which also opens all clock gates. scan_en must be 0 in functional mode. The four slices have identical chains.

ASAP7's scan flops have only an inverted output, so each stage of a chain inverts the data it passes on, and a chain can also contain inverters added by stitching. The pattern generator must take the order and polarity of each chain from the delivered netlist. The reset synchronizers and the macros are not in any chain.

Power
-----

The block's grid is M8 and M9 over its whole area, with M7 straps down to the slices and the top's rows. The chip must feed VDD and VSS from bumps onto the M9 straps over the whole block, because the block's static IR analysis takes its supply there. The limit of 3% per rail (18.9 mV at 0.63 V) covers the drop from the M9 grid to the cells, shared as 0.75% inside the slices and 2.25% in the top. Any drop in the bumps, the package or chip metal above M9 is outside this budget. The analysis counts 2 mW for each of the 48 macros, 96 mW in all (estimate).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - GDS
     - rrc_slice, rrc_top
     - layout, the top's with the four slice placements merged
   * - LEF abstract
     - rrc_slice, rrc_top
     - the slice's with its pins on the spine-facing edge, the M6 bands for the top left open and its supply pins cut at the top's M7 straps; the block's with its supply pins on M9
   * - timing views
     - rrc_slice, rrc_top
     - one Liberty view per corner (slow, typical, fast), each written in a session of its own from the constraints without driving cells, so that no corner setting carries into the next
   * - budget set
     - rrc_slice
     - the single slice constraint set after the rebudget, valid in all four placements
   * - pin order
     - rrc_slice
     - order and positions of the slice pins
   * - netlists
     - rrc_slice, rrc_top
     - routed netlists with the scan chains stitched
   * - SPEF
     - rrc_slice, rrc_top
     - extracted parasitics per corner
   * - SDC
     - rrc_slice, rrc_top
     - one constraint file per mode (func, shift)
   * - flat timing reports
     - rrc_top with its slices
     - setup and hold across both levels in every mode, at the slow and fast corners

``make handoff`` builds these views from a clean checkout and gathers them in build/handoff, one folder for each level, with the flat timing reports beside them. The SPEF of the block comes from its sign-off run, one file per corner.

Firmware sequence
-----------------

Firmware runs the block by writing COMMAND (0x004) and polling STATUS (0x008). After each COMMAND write it checks the write response. OKAY means the command was accepted, and firmware then reads STATUS until busy is 0. SLVERR means the command was refused and had no effect, for the reasons listed in Interface, section 'Commands'. STATUS must be read only after the write response, because a read taken at the same edge as the write can still show busy at 0. A combine or extrinsic pass takes at least 768 clk cycles (0.68 us) and a capture at least 2,304 (2.05 us).

INIT_WEIGHT (default 32) and UPDATE (default slope 16, floor 4) are written before a sector if they differ from their defaults. Their values are latched with each command. One retry runs as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - COMMAND value
     - Streams
     - Result
   * - 1
     - NEW_SECTOR
     - 0x001
     - none
     - all slots invalid, prior_valid and combine_open 0
   * - 2
     - CAPTURE into slot 0
     - 0x002
     - 2,304 det_llr beats in, 2,304 det_prior beats of zero out
     - slot 0 valid with the initial weight
   * - 3
     - COMBINE
     - 0x003
     - 768 dec_llr beats to the decoder
     - combine_open 1
   * - 4
     - EXTRINSIC
     - 0x004
     - 768 dec_app beats from the decoder
     - COUNT0 to COUNT2 set, prior_valid 1, combine_open 0
   * - 5
     - UPDATE
     - 0x005
     - none
     - WEIGHT0 to WEIGHT2 set from the counts
   * - 6
     - CAPTURE into slot 1
     - 0x012
     - 2,304 det_llr beats in, the stored extrinsics out as priors
     - slot 1 valid with the initial weight

Steps 3 to 6 then repeat, each CAPTURE naming its slot in bits 5:4 (0x022 for slot 2), until the decoder succeeds or the retry limit is reached. Once three slots are valid, a new read replaces the oldest slot, and a re-detection pass replaces the slot of the read that was re-detected. If the decoder succeeds after step 3, the next sector starts with NEW_SECTOR. CAPTURE, UPDATE and WRITE_WEIGHT are refused after a COMBINE until EXTRINSIC completes or NEW_SECTOR is written. WRITE_WEIGHT (op 6) can set the weight of a valid slot in place of UPDATE.

A capture completes only when the detector has sent all its LLR beats and taken all the prior beats, the zero priors of the first read included. The detector and the decoder may offer beats before their command starts, and the beats wait until it runs.
