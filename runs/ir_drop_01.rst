Worst drop points of release 1.1 and the weak VSS at the clock root
===================================================================

The block's static drop in release 1.1 is 0.96% on VDD and 1.86% on VSS, against the top's share of 2.25% a rail, and both worst points lie on the clock root buffer clkbuf_0_clk_registers5083 in the spine. This record lists the worst points of each rail and traces the difference between the rails to the power grid of the spine. Nothing was built or analysed again. Every figure comes from the outputs of sign-off run top_signoff_13 (the rebuild of commit ade3ec2 in make_signoff_08, whose DEF is byte for byte that of top_signoff_12) and from its routed DEF.

Worst points
------------

scripts/ir_worst.py reads a sign-off run folder and lists the N worst pin nodes of each supply net. The drop is taken from the pin voltages that the drop analysis writes for each net, against the net's own reference (0.7 V for VDD, 0 V for VSS), and given as a share of the 0.7 V supply. The script first requires that the worst node gives the figure of the ``ir`` check in report.json and the percentage of the analysis log, to the digits printed there, at the place and instance that the check names. It also names the feed points and their layer. With ``--def``, each point gets the nearest instance that is not a filler, decap or tap cell (by its supply node in the same map), its cell, and the nearest feed point of its net. ``--apart`` skips points within that distance of one already listed, so that one hot spot does not fill the list with its own rail. The run on top_signoff_13:

.. code-block:: text

   python3 scripts/ir_worst.py build/signoff/rrc_top --def build/rrc_top/final.def -n 10 --apart 5

.. code-block:: text

   VDD: 0.96 % of 0.7 V, 6.72 mV (limit 2.25 %, pass) at clkbuf_0_clk_registers5083 (110.106, 117.450)
     figure: report.json ir drop/VDD; ir/VDD.log gives 0.96 %, 6.72e-03 V
     source: worst of 58744 pin nodes in ir/VDD.voltage.csv, against 0.7 V
     fed at 216 points on M9 (ir/VDD.tcl)
     rank  drop_mV  drop_pct  x_um     y_um     layer  instance                          cell                 pin_um  feed_um  feed_x_um  feed_y_um
     1     6.720    0.960     110.106  117.450  M1     clkbuf_0_clk_registers5083        BUFx16f_ASAP7_75t_L  0.000   18.32    92.116     114.000
     2     5.628    0.804     120.474  204.390  M1     clk_centre5123                    BUFx16f_ASAP7_75t_L  0.000   15.37    135.316    200.400
     3     5.147    0.735     120.366  295.650  M1     clk_slices_upper5125              BUFx16f_ASAP7_75t_L  0.108   17.37    135.316    286.800
     4     4.721    0.674     110.106  193.590  M1     clkbuf_1_1_0_clk_registers5083    BUFx12f_ASAP7_75t_L  0.108   18.03    92.116     192.400
     5     4.372    0.625     109.404  9.990    M1     clkbuf_2_2__f_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   18.18    92.116     15.600
     6     4.238    0.605     112.050  129.330  M1     clkbuf_2_3__f_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   25.15    92.116     114.000
     7     4.063    0.580     116.640  301.590  M1     clkbuf_2_4__f_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   23.82    135.316    286.800
     8     4.049    0.578     117.342  13.230   M1     clkbuf_leaf_8_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   18.13    135.316    15.600
     9     3.966    0.567     119.610  251.910  M1     clkbuf_leaf_14_clk_registers5083  BUFx12f_ASAP7_75t_L  0.000   17.77    135.316    243.600
     10    3.939    0.563     109.512  2.430    M1     hold5972                          HB3xp67_ASAP7_75t_R  0.000   21.82    92.116     15.600

   VSS: 1.857 % of 0.7 V, 13 mV (limit 2.25 %, pass) at clkbuf_0_clk_registers5083 (110.106, 117.180)
     figure: report.json ir drop/VSS; ir/VSS.log gives 1.86 %, 1.30e-02 V
     source: worst of 59136 pin nodes in ir/VSS.voltage.csv, against 0 V
     fed at 160 points on M9 (ir/VSS.tcl)
     rank  drop_mV  drop_pct  x_um     y_um     layer  instance                          cell                 pin_um  feed_um  feed_x_um  feed_y_um
     1     12.999   1.857     110.106  117.180  M1     clkbuf_0_clk_registers5083        BUFx16f_ASAP7_75t_L  0.000   9.36     116.916    123.600
     2     9.119    1.303     110.106  193.860  M1     clkbuf_1_1_0_clk_registers5083    BUFx12f_ASAP7_75t_L  0.108   16.53    116.916    178.800
     3     8.458    1.208     236.196  204.120  M1     clk_trunk_05121                   BUFx16f_ASAP7_75t_L  0.000   33.40    203.316    210.000
     4     8.064    1.152     2.646    9.180    M1     clkbuf_leaf_0_cfg_clk             BUFx16f_ASAP7_75t_L  0.000   39.52    30.516     37.200
     5     7.752    1.107     117.342  12.960   M1     clkbuf_leaf_8_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   24.24    116.916    37.200
     6     7.718    1.103     46.980   9.180    M1     clkbuf_leaf_1_clk_registers5083   BUFx12f_ASAP7_75t_L  0.000   32.50    30.516     37.200
     7     7.672    1.096     82.053   2.160    M1     hold5944                          HB4xp67_ASAP7_75t_R  0.000   36.02    73.716     37.200
     8     7.590    1.084     113.238  9.180    M1     clkbuf_leaf_28_clk_registers5083  BUFx12f_ASAP7_75t_L  0.000   28.26    116.916    37.200
     9     7.435    1.062     72.954   2.700    M1     input213                          HB1xp67_ASAP7_75t_R  0.000   34.51    73.716     37.200
     10    7.314    1.045     112.050  129.060  M1     clkbuf_2_3__f_clk_registers5083   BUFx16f_ASAP7_75t_L  0.000   5.08     116.916    127.600

The column pin_um is the distance from the point to that instance's supply node, and feed_um the distance to the nearest feed point of the net. Without ``--apart``, the first five VSS points all lie on the buffer's own rail at y = 117.18 um, from 13.0 mV at the buffer to 9.3 mV at x = 113.67 um.

The script fails on a missing file, a missing column or report item, a line that does not parse, or a worst node that does not give the check's figure. It was run once on a copy of the run folder whose VSS voltage map had its Voltage column cut off, and once with the check's VDD figure changed to 0.91%:

.. code-block:: text

   ir_worst: error: .../ir/VSS.voltage.csv: missing column(s) Voltage
   exit 1
   ir_worst: error: .../ir/VDD.voltage.csv: worst node 0.9600 % at (110.106, 117.45) does not give the report 0.91 %
   exit 1

Grid at the clock root buffer
-----------------------------

The spine lies between the two columns of slices, from x = 108.864 to 130.464 um, 21.6 um or two M7 pitches wide. The top's grid script puts a VSS strap on the spine's centre line so that every copy of the slice meets the straps at the same places, and with VDD and VSS 5.4 um apart on a 10.8 um pitch both edges of the spine then fall on VSS straps too. The spine's rows end 0.54 um inside the slice edges (MACRO_ROWS_HALO_X), at 109.404 and 129.924 um, so those two straps (0.544 um wide, centred on the edges) cover no rail of the spine. The DEF's special nets show the result for the rows beside the slices:

.. list-table::
   :header-rows: 1

   * - Grid near (110.1, 117.2) um
     - VDD
     - VSS
   * - M7 straps over the spine, x (um)
     - 114.264, 125.064
     - 108.864, 119.664, 130.464
   * - Straps with an M2 to M7 via stack on each spine rail
     - both, on all 652 rails
     - 119.664 only, on all 650 rails; none of the 650 on either edge strap
   * - Longest run of rail from a stack
     - 5.40 um (mid-spine)
     - 10.26 um (row ends)
   * - Buffer's supply node, and its rail
     - x = 110.106, y = 117.45
     - x = 110.106, y = 117.18
   * - Rail from the node to its stack
     - 4.158 um
     - 9.558 um
   * - M8 straps (1.6 um, 10.8 um pitch), nearest y (um)
     - 114.196, 124.996
     - 117.396
   * - M9 straps (1.6 um, 21.6 um pitch), nearest x (um)
     - 113.716 (no bump)
     - 116.916 (bump)
   * - Nearest feed point, distance
     - (92.116, 114.0), 18.32 um
     - (116.916, 123.6), 9.36 um
   * - Drop at the pins beside the stack
     - 2.37 mV
     - 2.96 mV
   * - Current in the stack's V6 at the buffer's rail
     - 36.6 uA
     - 44.1 uA
   * - Drop along the rail to the buffer
     - 4.35 mV
     - 10.04 mV
   * - Drop at the buffer
     - 6.72 mV (0.96%)
     - 13.00 mV (1.86%)

Nothing is missing or broken in the special nets here. Every M7 strap runs the whole core height, has an M7 to M8 via at each of the 36 M8 straps of its net, and every spine rail is one piece from 109.404 to 129.924 um with a stack on each strap of its net inside that span. The two edge VSS straps are fed from M8 (a via at (108.864, 117.396) lies right beside the buffer) but reach no cell in the spine's rows, since their 67 stacks stand only on the full-width rows of the south strip (44), the north strip (12) and the channel (11). They land on no slice either, because each slice's M6 straps take M7 vias from ten VDD and nine VSS straps, and not from the one on its edge.

Cause
-----

The VSS drop at the buffer is the rail's drop, not the feed's. The tree builder placed clkbuf_0_clk_registers5083 (BUFx16f_ASAP7_75t_L, at (109.512, 117.18) um) at the west end of its row against u_slice1, where the VSS rail runs farthest from a stack. It draws 26.64 uW, or 38.1 uA at 0.7 V, and is the only load on its VSS rail west of the stack. The rail is M1 and M2 of 18 nm in parallel, 27.9 ohm/um with the analysis' 1.268 and 0.832 ohm/sq, so 9.558 um of it gives 10.2 mV against 10.04 mV in the map. The VDD rail takes the same current over 4.158 um, 4.4 mV against 4.35 mV in the map. Above the rails the two nets differ by 0.6 mV only, and the VSS feed is the nearer one, so the grid's symmetry about the spine's centre line is the cause: it leaves the spine's rows one VSS stack column against two for VDD.

The local load is modest apart from the clock tree. In a 20 um square centred on the buffer, 226 cells draw 130.2 uW (power of the sign-off run, test=workload). Of this, 26.64 uW is the root buffer itself and 67.3 uW sits on the centre column (clk_slices_lower5126 at 25.92 uW, and the leaf buffers clkbuf_leaf_36, _84, _85 and _86 at 8.6 to 13.6 uW). In a 10 um square, 36 cells draw 33.7 uW.

The same mechanism sets the other worst points. On VSS, four of the five worst points are clock buffers at the end of a row far from a VSS stack: clkbuf_1_1_0_clk_registers5083 at the spine's west end (9.12 mV), clk_trunk_05121 in the channel at x = 236.196 um, 8.5 um east of the last VSS strap (227.664 um) and 3.1 um from the last VDD strap (8.46 mV), and clkbuf_leaf_0_cfg_clk at x = 2.646 um in the south strip, 9.0 um from the first VSS strap (8.06 mV). Where a buffer sits on the centre column the order turns over. clk_centre5123 (BUFx16f, 30.21 uW, in the channel) lies 0.81 um from the VSS stack and 4.59 um from the VDD stack at 125.064 um, and is the second-worst VDD point at 5.63 mV with 3.37 mV on VSS. clk_slices_lower5126 (BUFx16f, 25.92 uW, 0.43 um from the VSS column) shows 3.88 mV on VDD and 3.32 mV on VSS.

A grid that puts stacks near the spine's row ends on both nets, or a placement that keeps the big clock buffers within a few microns of a stack of each net, would remove the difference. Neither was tried.

Not checked
-----------

- No grid or placement change was built or analysed. The drop analysis was not run again, and every figure above comes from the outputs of top_signoff_13 and its DEF.
- The counts of straps, stacks and vias in the table were read from the DEF's special nets with a one-off reading, which is not part of the script.
- Dynamic drop and current density, which the sign-off check does not judge.
- The slices' own drop with the edge VSS straps, which land on no slice. The slice's own analysis is fed at the crossings that do land.
