# hold cells of the routed top by path class
# hold-classes takes a routed top database, the flow's result folder (for the
# database before the clock tree) and the slice's views, the current build's by
# default. hold-readings times the worst hold path of each class on the router's
# parasitics, the flow's own extraction, sign-off's extraction and flat.
HOLD_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HOLD_RESULTS ?= $(TOP_RESULTS)
HOLD_SLICE_VIEWS ?= $(TOP_VIEWS)
HOLD_TOP_SIGNOFF ?= $(TOP_SIGNOFF_OUT)
HOLD_SLICE_SIGNOFF ?= $(SLICE_SIGNOFF_OUT)
HOLD_DIR ?= $(CHECKS_DIR)/hold
HOLD_CORNER ?= fast
HOLD_MODES ?= func shift
HOLD_PNR = env -u FLOW_SCAN_FREE $(PNR_EXE) -no_init -threads $(THREADS) -exit
HOLD_MARGIN ?= $(shell sed -n "s/^export HOLD_SLACK_MARGIN = //p" flow/rrc_top/cts.mk)
HOLD_INPUT_LEAD ?= $(or $(shell sed -n "s/^export INPUT_HOLD_LEAD = //p" flow/rrc_top/cts.mk),0)

hold_libs = $(call top_libs,$(top_corner_$(HOLD_CORNER)),RVT LVT) $(HOLD_SLICE_VIEWS)/rrc_slice_$(HOLD_CORNER).lib
hold_session = STEP=$(1) OUT=$(abspath $(HOLD_DIR)) LIBS="$(hold_libs)" TOP_DB=$(abspath $(HOLD_TOP_DB)) \
  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(abspath flow/rrc_top) CELLS=$(abspath $(HOLD_DIR))/cells.tsv \
  PRE_TREE_MASTERS=$(abspath $(HOLD_DIR))/pre_tree_masters.tsv HOLD_MARGIN=$(HOLD_MARGIN) INPUT_HOLD_LEAD=$(HOLD_INPUT_LEAD)
hold_run = $(HOLD_PNR) scripts/hold_classes.tcl > $(HOLD_DIR)/$(1).log 2>&1 || { tail -20 $(HOLD_DIR)/$(1).log; exit 1; }

.PHONY: hold-classes hold-readings

# The cells are classed in the repair's own view (scan_en free, clk inputs led),
# then each mode is timed with the cells in and taken out again.
hold-classes:
	@for file in $(HOLD_TOP_DB) $(HOLD_RESULTS)/3_place.odb $(HOLD_SLICE_VIEWS)/rrc_slice_$(HOLD_CORNER).lib; do \
	  test -f $$file || { echo "HOLD CLASSES FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(HOLD_DIR)
	mkdir -p $(HOLD_DIR)
	STEP=masters OUT=$(abspath $(HOLD_DIR)) PRE_TREE_DB=$(abspath $(HOLD_RESULTS))/3_place.odb \
	  $(call hold_run,masters)
	$(call hold_session,cells) SDC=$(abspath $(TOP_SDC)) FLOW_SCAN_FREE=1 \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/hold_classes.tcl > $(HOLD_DIR)/cells.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/cells.log; exit 1; }
	$(foreach mode,$(HOLD_MODES),$(foreach state,before after,\
	  $(call hold_session,time) STATE=$(state) MODE=$(mode) SDC=$(abspath constraints/rrc_top.$(mode).sdc) \
	  $(call hold_run,time_$(mode)_$(state));))
	$(PYTHON) scripts/hold_classes.py classes --dir $(HOLD_DIR) --modes $(HOLD_MODES) --margin $(HOLD_MARGIN) \
	  --lead $(HOLD_INPUT_LEAD) --slice-view $(HOLD_SLICE_VIEWS)/rrc_slice_$(HOLD_CORNER).lib --top-db $(HOLD_TOP_DB)

# Needs hold-classes first. The worst paths are those of sign-off's extraction
# of the top, with the slices as their views.
hold-readings:
	@for file in $(HOLD_DIR)/cells.tsv $(HOLD_RESULTS)/6_final.spef $(HOLD_TOP_SIGNOFF)/layout/final.v \
	  $(HOLD_TOP_SIGNOFF)/parasitics/FF.spef $(HOLD_SLICE_SIGNOFF)/layout/final.v $(HOLD_SLICE_SIGNOFF)/parasitics/FF.spef; do \
	  test -f $$file || { echo "HOLD READINGS FAIL: $$file is missing"; exit 1; }; done
	$(foreach mode,$(HOLD_MODES),\
	  $(call hold_session,time) STATE=after MODE=$(mode) READING=signoff SDC=$(abspath constraints/rrc_top.$(mode).sdc) \
	    TOP_SPEF=$(abspath $(HOLD_TOP_SIGNOFF))/parasitics/FF.spef $(call hold_run,time_$(mode)_signoff); \
	  $(foreach reading,signoff estimate flow_spef,\
	    $(call hold_session,reading) MODE=$(mode) READING=$(reading) SDC=$(abspath constraints/rrc_top.$(mode).sdc) \
	    PATHS=$(abspath $(HOLD_DIR))/time_$(mode)_after_signoff.tsv \
	    TOP_SPEF=$(abspath $(if $(filter flow_spef,$(reading)),$(HOLD_RESULTS)/6_final.spef,$(HOLD_TOP_SIGNOFF)/parasitics/FF.spef)) \
	    $(call hold_run,reading_$(mode)_$(reading));) \
	  STEP=reading READING=flat MODE=$(mode) OUT=$(abspath $(HOLD_DIR)) LIBS="$(call flat_libs,fast)" LEFS="$(FLAT_LEFS)" \
	    TOP_NETLIST=$(abspath $(HOLD_TOP_SIGNOFF))/layout/final.v SLICE_NETLIST=$(abspath $(HOLD_SLICE_SIGNOFF))/layout/final.v \
	    TOP_SPEF=$(abspath $(HOLD_TOP_SIGNOFF))/parasitics/FF.spef SLICE_SPEF=$(abspath $(HOLD_SLICE_SIGNOFF))/parasitics/FF.spef \
	    SDC=$(abspath constraints/rrc_top.$(mode).sdc) PATHS=$(abspath $(HOLD_DIR))/time_$(mode)_after_signoff.tsv \
	    $(call hold_run,reading_$(mode)_flat);)
	$(PYTHON) scripts/hold_classes.py readings --dir $(HOLD_DIR) --modes $(HOLD_MODES)
