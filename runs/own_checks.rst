Own checks beside sign-off
==========================

Sign-off judges most of the block. The checks below cover what it leaves out: a scan shift through every chain, the control outputs after reset from an unknown state, flat timing across both levels, the clock tree across both levels and the top's floorplan. Each is a plain script with a make target in ``checks.mk``, and each fails when it cannot run (a missing file, an unread report, a crash or a time-out).

Every simulation takes a few seconds and flat timing about 15 s for its four sessions on four threads. They were run on RTL 36330ce, the routed slice (netlist and extracted SPEF of its own flow) and the placed top (netlist and placement parasitics of ``3_place.odb``), all as they stood on 2026-12-21. The top had no clock tree yet, so flat timing ran with ideal clocks at both levels and the clock report could not run. Reports go to the ``checks`` folder of the build.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Result
   * - ``check-top-floorplan``
     - ``scripts/check_floorplan_top.py``
     - the top's placed DEF, the slice abstract, the technology LEF, ``flow/rrc_top/config.mk`` and ``flow/rrc_top/pdn.tcl``
     - fail, 900 of 2,734 M6 tracks (32.9%) open over each slice, every other item passes
   * - ``scan-shift-slice``
     - ``scripts/scan_shift.py``, ``tb/scan_shift_tb.sv``
     - the slice netlist and its chain record
     - pass, 4 chains of 437 and 438 stages
   * - ``scan-shift-top``
     - the same
     - the top netlist with four copies of the slice netlist, both chain records
     - pass, 21 chains, 16 of 437 and 438 stages, 4 of 2,009 and one of 119
   * - ``x-reset``
     - ``scripts/x_after_reset.py``, ``tb/rrc_xcheck_tb.sv``
     - the RTL of ``design.json`` with the macro model and ``sim/asap7_cells.sv``
     - pass, 11 outputs known in 850 cycles
   * - ``x-reset-slice``, ``x-reset-top``
     - the same
     - the slice netlist, or the top netlist with four slice netlists
     - pass, slice 2 outputs in 49 cycles, top 11 outputs in 850 cycles
   * - ``flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/flat_timing_estimate.tcl``
     - both netlists and parasitics, ``constraints/rrc_top.func.sdc`` and ``.shift.sdc``
     - fail, hold -3.5 ps at the fast corner with ideal clocks (see below), setup met
   * - ``clock-tree``
     - ``scripts/clock_tree_report.tcl``
     - the same netlists and parasitics, the functional constraints
     - fail, no clock tree in the top (19 clock nets drive 289 to 725 pins)

``own-checks`` runs all of them. Inputs are make variables: ``SCAN_SLICE_NETLIST``, ``SCAN_SLICE_CHAINS``, ``SCAN_TOP_NETLIST`` and ``SCAN_TOP_CHAINS`` for the simulations (placed views by default), ``TOP_FLOORPLAN_DEF`` and ``TOP_SLICE_LEF`` for the floorplan, and for flat timing and the clock report ``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST`` and the SPEF of each corner from each level's sign-off run (``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef``). ``FLAT_TOP_DB`` or ``FLAT_SLICE_DB`` names a placed database instead, whose netlist and placement parasitics are written first. ``FLAT_CLOCKS=ideal`` keeps the clocks ideal until both levels have a tree. The run above was::

   make own-checks FLAT_TOP_DB=<top>/3_place.odb FLAT_SLICE_NETLIST=<slice>/final.v flat_slice_spef=<slice>/final.spef \
     FLAT_CLOCKS=ideal SCAN_SLICE_NETLIST=<slice>/final.v SCAN_SLICE_CHAINS=<slice>/scan_chains.json \
     SCAN_TOP_NETLIST=<top>/placed.v SCAN_TOP_CHAINS=<top>/scan_chains.json \
     TOP_FLOORPLAN_DEF=<top>/placed.def TOP_SLICE_LEF=<top>/slice/rrc_slice.lef

Scan shift
----------

The script first holds each chain record to the specification (4 chains per slice, 21 at the top, chains 16 to 20 the top's own) and to the netlist, whose scan flops must each lie on exactly one chain. The testbench then holds scan_en at 1, runs clk and cfg_clk together at 10 ns and shifts into every chain an alternating run, a walking one and a pseudo-random run of its own, for the longest chain plus 128 cycles. Each output is compared with the input delayed by the chain length and inverted once per inverting stage. At the top the four slice instances are linked to the slice netlist, so chains 0 to 15 run through the top's ports and both levels. The netlists run in four states from X on the kit's cell models without their specify blocks, with an LVT and SLVT twin of every model and the project's macro model.

Every chain of both levels passed. Every ASAP7 scan flop inverts, so the slice chains of 437 stages (0 and 2) invert and those of 438 (1 and 3) do not.

Reset from an unknown state
---------------------------

Both resets are asserted from time zero, and from the third cfg_clk edge on every one-bit output and axi_bresp and axi_rresp are sampled in each clk cycle. After release the testbench reads ID, runs NEW_SECTOR and a COMBINE pass over invalid slots (768 beats), while every data input stays X whenever its valid is low. The watched outputs are taken from the port list, so a new one-bit output is watched without an edit. On the slice netlist, rst_n is held for six cycles and 16 combine and 6 prior requests follow. No watched output was ever X or Z. The scan shift and the reset run of the slice pass on its placed netlist as well, before the clock tree and routing.

Flat timing
-----------

The top is linked with four instances of the slice netlist (``link_design -hier``), each slice copy reads the slice SPEF under its instance path, and the top reads its own. Each mode and corner runs in a session of its own. A loaded driver that no SPEF reaches fails the run, and drivers of nets with no load (unused macro bits, tie cells, unused inputs) are left out. Figures are estimates: the top's parasitics come from placement and its clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - slow
     - +22.8
     - 0
     - +23.8
     - 0
   * - func
     - fast
     - +226.0
     - 0
     - -3.5
     - -13.9
   * - shift
     - slow
     - +240.5
     - 0
     - +25.3
     - 0
   * - shift
     - fast
     - +269.4
     - 0
     - -3.5
     - -13.9

The four hold failures are the ce_in pins of macros inside each slice, whose 50 ps hold the slice meets only with its own clock tree::

   Startpoint: u_slice0/u_bank_control.macro_ce[11]$_SDFF_PP0_
   Endpoint: u_slice0/g_store[3].g_bank[2].u_sram.u_macro
                         -3.5   slack (VIOLATED)

With ideal clocks these paths say nothing about the slice, so they are not a finding. The worst setup path runs from scan_in[0] into the first flop of slice 0's chain under the 355 ps that the scan ports keep in the functional mode.

Worst slack through each slice port group in the functional mode (setup at the slow corner, hold at the fast corner), for the budget record. These are the figures before the rebudget, on a placed top with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Group
     - u_slice0 setup / hold (ps)
     - u_slice1
     - u_slice2
     - u_slice3
   * - seq\_ in
     - 438.7 / 106.8
     - 481.0 / 106.3
     - 510.2 / 105.8
     - 494.6 / 110.6
   * - cap\_ in
     - 490.7 / 107.2
     - 449.8 / 115.0
     - 485.7 / 109.9
     - 460.5 / 114.7
   * - pri\_ in
     - 313.8 / 129.5
     - 367.8 / 127.7
     - 364.1 / 129.4
     - 359.3 / 135.4
   * - pri\_ out
     - 317.8 / 53.8
     - 572.5 / 54.4
     - 575.0 / 54.1
     - 577.7 / 58.0
   * - cmb\_ out
     - 284.1 / 142.9
     - 462.8 / 57.0
     - 310.6 / 128.9
     - 474.1 / 60.2
   * - app\_ in
     - 189.5 / 214.8
     - 409.0 / 110.0
     - 177.8 / 214.1
     - 375.0 / 136.4
   * - wgt\_ in
     - 468.5 / 114.2
     - 467.3 / 109.8
     - 459.0 / 112.9
     - 447.5 / 110.2
   * - cnt\_ out
     - 403.8 / 139.4
     - 541.9 / 67.5
     - 403.0 / 130.5
     - 552.8 / 68.2
   * - rst_n in
     - 373.0 / 193.3
     - 503.4 / 123.1
     - 456.8 / 150.8
     - 505.2 / 122.6
   * - scan\_ in
     - 22.8 / 163.0
     - 70.9 / 168.2
     - 93.8 / 154.4
     - 90.3 / 152.9
   * - scan\_ out
     - 114.1 / 159.0
     - 136.4 / 156.1
     - 135.9 / 149.0
     - 139.8 / 139.8

The upper slices (0 and 2) have the least setup slack on their decoder-side groups (cmb\_, app\_), whose wires run the length of the spine to the south strip.

Clock tree
----------

The report counts from the block pin clk to every register and macro clock pin of clk, with the derates taken off, at the slow and fast corners. It gives the top's share to each slice clock pin, the insertion inside each slice from that pin, and the skew over all registers of both levels. A clock net that drives more than 100 pins means that no tree was built, and the report stops there. On the placed top it did::

   clock net clk drives 725 pins
   clock net u_spine._07686_ drives 337 pins
   FAIL: no clock tree: 19 clock nets drive more than 100 pins each

As a trial of the script, it also ran on a first clock-tree database of the top (tree built, no repair) with the same routed slice. These figures are no result of the design.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - insertion from the block pin, latest sink (ps)
     - 525.6
     - 299.7
     - 595
   * - top registers (ps)
     - 491.6 to 525.6
     - 269.7 to 299.7
     -
   * - top share to a slice clock pin (ps)
     - 194.0 to 195.0
     - 119.6 to 120.5
     -
   * - insertion inside a slice (ps)
     - 220.0
     - 131.7
     - 350
   * - skew over 15,038 registers (ps)
     - 127.2
     - 67.0
     - 100
   * - cfg_clk registers against the mean of clk registers (ps)
     - 131.3 against 461.8
     - 72.9 against 266.3
     -

The skew fails at the slow corner because the top's registers arrive about 100 ps after the slices' (mean 405 ps). The same trial, timed flat with propagated clocks, missed setup by 38.0 ps (scan_in[4] into slice 1's first chain flop) and hold by 14.3 ps at the fast corner on 239 endpoints, before any hold repair.

Seen to fail
------------

Each check was run once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command and bad input
     - Failing lines
   * - floorplan
     - ``make check-top-floorplan TOP_FLOORPLAN_DEF=tests/cases/top_floorplan_bad.def``: u_slice2 in R0, u_slice3 7.91 um low, det_llr_valid on the east edge, a pin on M8 and VDD on M7
     - ``FAIL u_slice2 at (130.464, 207.360) in R0, FIXED``, ``FAIL channel between u_slice2 and u_slice3 14.390 um, limit 12``, ``FAIL u_slice3: 0 of 334 pin shapes on the top's tracks``, ``FAIL 3 of 4 signal pins on their side (det_llr_valid on east, wanted north)``, ``FAIL supply pins on M7``
   * - scan shift
     - ``make scan-shift-slice SCAN_SLICE_NETLIST=tests/cases/scan_shift_bad/rrc_slice.v SCAN_SLICE_CHAINS=tests/cases/scan_shift_bad/scan_chains.json``: an extra inverter in chain 1 and a skipped flop in chain 2
     - ``chain 1: 129 of 129 bits wrong from cycle 3, expected 3 stages inverting, it behaves as 3 stages not inverting``, ``chain 2: 55 of 129 bits wrong from cycle 19, expected 3 stages inverting, it behaves as 2 stages not inverting``, ``SCAN SHIFT FAIL 2 of 4 chains``
   * - reset from unknown
     - ``make x-reset-slice SCAN_SLICE_NETLIST=tests/cases/xcheck_bad/rrc_slice.v``: cmb_valid from a register that is never reset
     - ``cmb_valid is x in cycle 3``, ``XCHECK checked 49 cycles after the reset acted, 49 unknown control outputs``, ``XCHECK FAIL``
   * - flat timing
     - ``make flat-timing`` with the placed slice's netlist and the routed slice's SPEF, which do not belong together
     - ``drivers without parasitics 2994 u_slice0/_1366_/Y u_slice0/hold1676/Y ...``, ``FAIL: 2994 loaded drivers without parasitics``, ``FLAT TIMING FAIL``
   * - clock tree
     - ``make clock-tree`` on the placed top, which has no tree
     - ``FAIL: no clock tree: 19 clock nets drive more than 100 pins each``, ``CLOCK TREE FAIL``

Findings and what was not checked
---------------------------------

The slice abstract leaves M6 open in ten bands of 5.76 um at a 17.28 um period, a third of each period, but the 1.08 um below the first band and the 12.6 um above the last are closed, so only 900 of the 2,734 M6 tracks over a slice (32.9%) are open, 12 short of a third. Widening each band by two tracks (5.888 um) or opening an eleventh band would meet it.

Not yet run: flat timing with extracted parasitics of a routed top and propagated clocks at both levels, and the clock report on a built and repaired top tree. The hold figures above carry no meaning inside the slices while the clocks are ideal. The scan shift and reset runs are zero-delay and say nothing about timing.
