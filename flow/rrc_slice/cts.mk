# clock tree
# The macros join the register tree after it is built (pre_cts.tcl and
# post_cts.tcl), and the constraints are read again then, because the port
# budgets follow the tree. The tree's own timing repair is left out for that.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export SLICE_SDC := $(SDC_FILE)
export CTS_BUF_LIST = $(foreach cell,BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f,$(cell)_ASAP7_75t_L)
export MACRO_CLOCK_DRIVER = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_LEAD = 20

# repair after the tree
# Hold inside the slice reads 4 to 6 ps worse in flat timing than alone, so
# every hold repair keeps 10 ps in hand.
export HOLD_SLACK_MARGIN = 10
