Clock tree of the top
=====================

The top's clock tree is built by ``flow/rrc_top/clock_trunk.tcl`` before the flow's tree step and evened out by ``flow/rrc_top/clock_balance.tcl`` after it (``make cts-top``). clk enters on the east edge beside the right channel and is buffered along the channel to the die centre by three BUFx16f (LVT). There the trunk splits into the slice branch, one buffer on the spine's centre line beside each pair of slice clock pins, and a tap buffer under which the tree builder makes the tree of the top's own registers. The slices leave the clock net before the tree is built, so that they are not balanced as sinks of the register tree. cfg_clk gets a tree of its own from the west pin.

The trials below were made on the top's netlist of RTL 36330ce, placed by the flow of top_place_01 around the views of an earlier routed slice, and the result on top_route_02, which takes the slice's hand-off as it now stands. Figures come from the flow's estimates unless they name the clock report (``make clock-tree``), which times both levels flat without derates.

Steps that decided the tree
---------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - Top registers (ps, slow)
     - Slices
     - Finding
   * - stock tree (top_place_01's trial)
     - 492 to 526
     - 398 to 415
     - The stock tree put the slices on a macro tree 127 ps ahead of the top's registers.
   * - own trunk, one call of the tree builder on the tap and the 51 gated nets
     - 514 to 770
     - pins at 235
     - The tap's tree was built before the gates' trees and balanced against their bare nets.
   * - the same, gated nets first
     - 386 (free) against 465 to 645 (gated)
     - pins at 238
     - Still one call: the gates' trees differ by 160 ps and are not evened out against the tap.
   * - no net list, trunk in place
     - 516 to 549
     - none
     - The builder buffered the trunk again from the pin and moved its buffers off the channel.
   * - two calls, gated nets first, then the tap and cfg_clk
     - 496 to 530
     - pins at 238
     - The tap's tree sees the gates' trees as they stand and evens them out. RVT buffers.
   * - the same, LVT buffers
     - 434 to 464 (clock report)
     - 395 to 411
     - 50 ps faster. Skew across both levels 69 ps, with the slices 47 ps ahead.

The slices' registers follow their clock pins by the slice's own insertion delay, 210 ps on average at the slow corner in this assembly (clock report, routed slice in place). The slice branch and cfg_clk are then delayed by BUFx2 cells, one at a time, until the mean of their registers meets that of the top's registers. The arrivals for this are read on a trial global route: placement estimates put the slice pins 23 ps later and the top's registers 20 ps earlier than the routes do.

Hold after the tree
-------------------

The first balanced tree left 5,633 endpoints short of hold (10 ps margin) and took 4,671 hold buffers, the repair's limit. 4,116 of the endpoints were scan inputs: the chains, walked by nearest neighbour, stepped between the registers of different clock gates, whose trees differ by up to 30 ps and share little of their path, so the derates count on most of it. The chains now finish the registers behind one gate before they move to the next (``flow/rrc_top/scan_stitch.tcl``), which left 1,564 endpoints and 1,365 buffers, most of them on the input ports, whose -min of 0 counts from the mean clock arrival with the late derate on the capturing register.

The hold cells HB1xp67 to HB4xp67, which the platform bars with every weak cell, were freed in the top's flow. One HB4xp67 gives about three times the delay of a BUFx2 in 1.4 times its area, and the hold buffers after the tree fell from 1,375 to 893.

Clock gate enables
------------------

With the tree balanced, the enables of the twelve skid entries failed setup from dec_llr_ready (445 ps budget) by 36 to 51 ps. Each entry's 288 registers span the die, and their tree behind one gate took 160 ps, which the enable lost, since it must settle before the gate's own clock edge::

   dec_llr_ready (in) -> input398 -> OR2x6 -> ... -> u_spine.g_llr_skid[1].u_gate.u_icg/ENA
   1073.3 data arrival, 1037.0 required (clock at the gate 238.6 ps), -36.3 slack

Every gate is now an ICGx4 (LVT), whose enable setup is 44 ps against 57, and a gate whose registers spread over more than 30 um along either axis gets a copy for each further stretch, placed among its own registers. The copies share clock, enable and scan enable, so the registers keep the same gated clock, and sign-off's equivalence check proves the routed netlist equal to the synthesized one (181 copies of 51 gates in top_route_02). Copies per 60 um, cut into equal counts of registers, gave -47 ps at global route, because the enable then fanned out over 240 um. Copies per stretch of 30 um gave -12 ps, and the repair at global route closed the rest.

Result
------

Clock report on the routed top of top_route_02, with the extraction of both levels' sign-off runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Limit
   * - insertion from the block pin, latest sink (ps)
     - 403.0
     - 243.6
     - 595
   * - top registers (ps)
     - 351.6 to 380.4, mean 367.9
     - 215.5 to 243.6, mean 231.9
     -
   * - top share to the slice clock pins (ps)
     - 172.7 to 179.4
     - 105.1 to 111.0
     - 225 planned
   * - slice registers (ps)
     - 378.3 to 403.0, means 384.8 to 391.7
     - 219.4 to 240.9, means 226.1 to 232.1
     -
   * - insertion inside a slice (ps)
     - 155.1 to 223.6
     - 90.1 to 129.9
     - 350
   * - skew over 15,038 registers of both levels (ps)
     - 51.4
     - 28.1
     - 100
   * - cfg_clk registers against the mean of clk registers (ps)
     - 384.1 against 377.4
     - 198.0 against 230.6
     -
   * - slew at the slice clock pins (ps)
     - 17.3 to 17.8
     - 11.9 to 12.4
     - 60 assumed by the slice

The slices come 17 to 24 ps after the top's registers at the slow corner, because the routed top's registers are faster than its global routes foretold. The top's share to the slice pins stays under the 225 ps planned. Sign-off's clocks check passes on the same layout.

Not checked
-----------

The balance is set at the slow corner. At the fast corner cfg_clk's registers come 33 ps before the clk registers, which the 38 ps of hold uncertainty between the two clocks covers. The tree was not tried with SLVT gates or buffers.
