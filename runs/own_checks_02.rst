Own checks on the routed levels
===============================

The checks of 'Own checks beside sign-off' ran again on the routed assembly of run top_route_04, with the slice of run slice_route_03 (RTL b3a0705). The scan shift and reset simulations read the routed netlists of both levels (``final.v``) and the chain records of their placement stages. Flat timing and the clock report read the netlists and extracted SPEF of both levels' sign-off runs (top_signoff_03, slice_signoff_03), with propagated clocks at both levels. The SLVT share and the slice's insertion delay read the routed slice. The commands were::

   make scan-shift-slice scan-shift-top x-reset x-reset-slice x-reset-top check-top-floorplan \
     SCAN_SLICE_NETLIST=build/rrc_slice/final.v SCAN_SLICE_CHAINS=<slice results>/scan_chains.json \
     SCAN_TOP_NETLIST=build/rrc_top/final.v SCAN_TOP_CHAINS=<top results>/scan_chains.json \
     TOP_FLOORPLAN_DEF=build/rrc_top/final.def TOP_SLICE_LEF=build/rrc_top/slice/rrc_slice.lef
   make flat-timing clock-tree budgets-top slvt-slice clock-latency-slice

The first try of the simulations failed at once (``cells.v:0: error: cannot read this file``), because the checks' folder was given relative to the checkout while the simulator runs inside it. The folder is now absolute. Every check then passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - Scan shift, slice
     - 4 chains of 437 and 438 stages, every bit out as shifted in
     - no mismatch
   * - Scan shift, top
     - 21 chains through both levels
     - no mismatch
   * - Control outputs after reset from X
     - RTL and top netlist: 11 outputs known for 850 cycles; slice netlist: 2 outputs for 49 cycles
     - none unknown
   * - Top floorplan
     - slices in their places and orientations, channels 6.48 um, pins on their sides and on M4 to M6, signal routing M2 to M7, supply pins on M9, 917 of 2,734 M6 tracks (33.5%) free over each slice
     - channels at most 12 um, a third of M6
   * - SLVT share, slice
     - 0% of 9,028 cells
     - 35%
   * - Insertion delay inside the slice (own clock pin)
     - registers 249.6 to 267.4 ps at SS, 134.2 to 150.3 ps at FF
     - 350 ps
   * - Insertion from the block pin, SS
     - 402.9 ps (a register of u_slice0)
     - 595 ps
   * - Top share to the slice clock pins, SS
     - 147.7 to 179.5 ps, clock edge 17.1 to 19.5 ps
     - 225 ps planned, 60 ps edge assumed by the slice
   * - Skew over 15,038 registers of both levels
     - 48.9 ps at SS, 37.7 ps at FF
     - 100 ps

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - func
     - slow
     - +24.8
     - +28.1
     - 0
   * - func
     - fast
     - +197.1
     - +6.9
     - 0
   * - shift
     - slow
     - +157.8
     - +28.1
     - 0
   * - shift
     - fast
     - +221.6
     - +6.9
     - 0

Every driver with a load had parasitics. The worst hold path runs from scan_in[18] into a skid entry of the spine. On the assembly before it (top_route_03) flat timing failed once, by 3.7 ps of hold on dec_app_data[58], which led to the larger hold margin of the top's repair (see the record of the second and third sign-off of the top).

Clock arrivals at SS, from the clock report:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Range (ps)
     - Mean (ps)
   * - top registers (8,038)
     - 358.8 to 393.9
     - 376.1
   * - u_slice0 and u_slice2 registers
     - 384.7 to 402.9
     - 391.5 to 391.9
   * - u_slice1 and u_slice3 registers
     - 354.0 to 372.2
     - 360.9 to 361.1
   * - SRAM clock pins
     - 303.9 to 360.0
     -
   * - cfg_clk registers (121)
     - 386.5 to 391.0
     - 388.8

The upper slices sit 31 ps later than the lower ones. The balance of the top's tree steps by whole delay buffers of about 35 ps, and the one buffer on the upper slices' branch overshoots its target by 14 ps at the flow's estimate.

Floorplan check of the top
--------------------------

The top had two floorplan scripts, one for the placed design with the scan chains and one for the layout with the tracks and the M6 reservation. They are now one (``scripts/check_floorplan_top.py``), which also holds the spine width, the slices' row grid, the clock pin beside the east channel and, given the chain record, the top's own chains (16 to 20 on one clock each, no synchronizer stage). On the routed top every item passes. On the bad floorplan of the first record with a bad chain record (``tests/cases/top_chains_bad.json``) it fails, among others::

   FAIL u_slice3 at y = 18.010 um on the 8.64 um grid of the slice's rows
   FAIL the top's own chains 16 17 18 20
   FAIL chain 16 holds 1 synchronizer stages
   FAIL chain 17: 2 flops clocked by clk, wanted clk alone
   FAIL chain 20: 1 flops clocked by clk, wanted cfg_clk alone

Not checked
-----------

The simulations are zero-delay and say nothing about timing. Each check was seen to fail on a bad input in the first record of these checks, and none was changed since, apart from the folder of the simulations.
