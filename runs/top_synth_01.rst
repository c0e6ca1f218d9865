First synthesis of the top
==========================

The top RTL of commit 2bfe5c8 was synthesized at the slow corner (SS, 0.63 V, 100 C, RVT cells) against the functional constraints at 889 ps, with scan_en free (``make synth-top``, four threads, 15 s). rrc_slice stays a black box, registers are kept one for one in their RTL polarity, flops map only to cells with a scan twin (DFFHQNx*), and the 51 instantiated clock gates (ICGx1) are kept. The four units are built in place as modules and written flat, so every cell name starts with its unit's path. Areas are taken from the cell outlines in the LEF.

Cells by unit
-------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - u_spine (slice stages, reorder, skid buffers, input buffer)
     - 13,559
     - 7,666
     - 2,814.1
   * - u_weight_update
     - 1,332
     - 265
     - 186.4
   * - u_registers
     - 486
     - 119
     - 66.9
   * - u_sequencer
     - 455
     - 105
     - 60.7
   * - u_core_reset_sync, u_config_reset_sync
     - 4
     - 4
     - 1.2
   * - rrc_top, own (tie cells and glue)
     - 13
     - 0
     - 0.8
   * - Standard cells of the top
     - 15,849
     - 8,159
     - 3,130.3

The level also holds the four rrc_slice instances. Flops are 51% of the cells and 76% of the area. In the spine, the output skid buffer (12 entries of 288 bits), the decoder's input buffer (4 entries of 336 bits) and the two decoder-side stages hold 5,376 of the 7,666 flops, the prior skid buffer 800 and the slice stages most of the rest, so about two thirds of the top's logic belongs at the south edge. The plan's estimate of about 14,000 cells is met within 13%, and the limit's planned size of 28,000 cells is not approached.

Timing estimate
---------------

The synthesis tool's layout estimate puts the latest path 75 ps past the clock, from the second stage of the core reset synchronizer to the dec_app_ready output, which the RTL gates with the synchronized reset. The estimate counts a whole clock tree against every output budget, since the budgets are given against the clock before the tree exists. Placement met the same path with 87 ps to spare (top_place_01).
