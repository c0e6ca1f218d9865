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

# clock balance
# The slice's insertion delay comes from the slice's own build (make
# handoff-slice), and a new one redoes this stage. Delay cells are chosen from
# these, up to CLOCK_DELAY_MOST on each branch, and the chain is then changed
# a cell at a time for at most CLOCK_DELAY_ROUNDS rounds.
export SLICE_CLOCK_FILE = $(SLICE_VIEWS)/rrc_slice_clock.txt
export CLOCK_DELAY_CELLS = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
  HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L
export CLOCK_DELAY_MOST = 8
export CLOCK_DELAY_ROUNDS = 8

# Leads of the trial routes over the extraction of the routed top, in ps at SS
# and FF: the mean register arrival of each tree on the trial routes less that
# on the extraction (make clock-leads). Each is the mean of runs
# correlation_02 and _03, made with the fitted layer values of wire_rc.tcl. The
# estimate still gives the clock nets 18% more capacitance than the extraction,
# whose clock wires keep the wider spacing of their routing rule, and that
# tells most in the top's own register tree.
export CLOCK_ROUTE_LEAD_REGISTERS = 38.0 19.3
export CLOCK_ROUTE_LEAD_SLICES = 5.3 -1.1
export CLOCK_ROUTE_LEAD_CFG = 6.5 -3.7

# Clock wires are estimated on M5, which has 19 ohm/um against the platform's
# 51 for clock wires.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# repair after the tree
# Hold is repaired on trial routes, and must leave flat timing at FF with 5 ps
# in hand. Of the endpoints repaired to within 7 ps of the margin, the worst
# lost 4.8 and 2.3 ps from the last repair's routes to sign-off's extraction in
# two readings with the fitted layer values (make hold-margin, runs
# correlation_02 and _03), so the margin is 5 + 4.8, rounded up.
export HOLD_SLACK_MARGIN = 10

# Setup is repaired with a margin after the tree and after global routing. Of
# the 661 endpoints within 100 ps of failing at SS, the extraction read
# 2.3 ps better than the routes on average, with a spread of 9.3 ps, and
# 21.2 ps worse at most but for two cfg_clk crossings (run correlation_02), so
# the margin is 20.
export TOP_SETUP_MARGIN = 20

# The slice's output budgets are read from its constraints, and the top must
# meet each with the budget record's 10 ps to spare (Slice port budgets). The
# slice views are up to 2.3 ps optimistic against flat timing (own_checks_13),
# and paths from slice outputs lost at most 2.4 ps from the routes to the
# extraction (hold_margin_01). The allowance also rests on the leads, whose
# difference at FF read 14.5 ps on the first build of release 1.4 against the
# 20.4 ps set, and that build held the cnt_ outputs of u_slice1 with 3.9 ps
# instead of 10 (own_checks_17). SLICE_BUDGET_LOSS covers all three: 5 + 6.1,
# rounded up.
export SLICE_SDC = $(PROJECT_DIR)/constraints/rrc_slice.func.sdc
export SLICE_BUDGET_RULE = 10
export SLICE_BUDGET_LOSS = 12
