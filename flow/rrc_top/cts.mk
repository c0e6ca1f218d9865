# clock tree
# The trunk and the slice branch are built by hand (clock_trunk.tcl), the tree
# builder makes the register trees under them, and clock_balance.tcl delays the
# slice branch and cfg_clk to the mean of the top's registers before the
# constraints are read again and timing is repaired.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)

# LVT buffers throughout: with RVT the top's registers came 50 ps later.
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f
export CTS_ARGS = -max_slew 60 -buf_list {$(foreach cell,$(CLOCK_BUFFERS),$(cell)_ASAP7_75t_L)} \
  -root_buf BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 60
export CLOCK_GATE_CELL = ICGx4_ASAP7_75t_L
export CLOCK_GATE_SPAN = 30
export CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_R
export CLOCK_DELAY_MOST = 30

# Mean insertion delay from the slice's clock pin to its registers at the slow
# corner, from flat timing of the routed slice in place: 343.4 ps at the
# registers less 150.0 ps at the pin with the slice of release 1.2, whose tree
# is 17 ps shorter than the 210 ps of release 1.1's.
export SLICE_CLOCK_INSERTION = 193
export CLOCK_ROUTE_LEAD = 30

# Clock wires are estimated on M5, which has 19 ohm/um against the platform's
# 51 for clock wires.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# repair after the tree
# The top's own view counts port budgets from the mean arrival of its own
# registers, and flat timing from that of both levels, which the slices pull
# 13 to 15 ps earlier at the fast corner. Hold repair keeps 20 ps in hand on
# every path, which the routed clk inputs came to use up (-0.7 ps in flat
# timing), so those inputs are repaired for INPUT_HOLD_LEAD more. A margin of
# 30 ps on every path instead took 6,300 more hold buffers.
export HOLD_SLACK_MARGIN = 20
export INPUT_HOLD_LEAD = 15
