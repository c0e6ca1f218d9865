# rrc_top: synthesis, slice views, floorplan and placement
# Included by the root Makefile, or run alone with make -f flow/rrc_top/rrc_top.mk.
BUILD_DIR ?= build
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
comma := ,
space := $(subst ,, )

include tools/top.mk

# libraries by corner; the slice's SRAM has a typical view only
TOP_CELL_GROUPS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
top_libs = $(foreach vt,$(2),$(foreach group,$(TOP_CELL_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt)_$(1),$(group))))
TOP_SLOW_LIBS = $(call top_libs,SS,RVT)
TOP_LAYOUT_SLOW_LIBS = $(call top_libs,SS,RVT LVT)
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
TOP_LAYOUT_LEFS = $(TOP_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef

TOP_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_SDC = constraints/rrc_top.func.sdc
TOP_SHIFT_SDC = constraints/rrc_top.shift.sdc
TOP_BUILD = $(BUILD_DIR)/rrc_top
TOP_CONFIG = $(abspath flow/rrc_top/config.mk)
TOP_WORK = $(abspath $(TOP_BUILD))/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/rrc_top/base
TOP_VIEWS = $(abspath $(TOP_BUILD))/slice
TOP_EQUIV = $(firstword $(realpath $(TOP_BUILD)) $(abspath $(TOP_BUILD)))/equivalence
TOP_PNR = $(PNR_EXE) -no_init -threads $(THREADS) -exit
TOP_VIEW_FILES = $(foreach view,rrc_slice.lef rrc_slice_slow.lib rrc_slice_typical.lib rrc_slice_fast.lib rrc_slice.gds,\
  $(TOP_VIEWS)/$(view))
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_ORDERED_CHAINS = $(TOP_RESULTS)/scan_chains_ordered.json

# content stamps
# The same as in the root Makefile, for runs of this file alone.
ifndef content_stamp
checkout_paths = $(patsubst $(CURDIR)/%,%,$(1))
content_stamp = mkdir -p $(@D) && { sha256sum $(call checkout_paths,$(1)) && echo '$(subst $(CURDIR)/,,$(2))'; } \
  | sha256sum > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:
endif

# routed slice
# The top is built on the slice's hand-off: its abstract, one timing view per
# corner, each written in a session of its own, and its GDS.
TOP_SLICE_DIR ?= $(BUILD_DIR)/rrc_slice

.PHONY: synth-top cells-top views-top floorplan-top place-top cts-top grt-top route-top handoff-top signoff-top budgets-top early-top \
  check-floorplan-top picture-top picture-route-top equivalence-top ci-top clean-top

# synthesis
synth-top: $(TOP_BUILD)/synth.v

$(TOP_STAMPS)/synth: FORCE
	+@$(call content_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/top.mk,$(TOP_SLOW_LIBS))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth
	$(top-synthesize)

# The netlist is compared by content too, since synthesis can give the same
# netlist again.
$(TOP_STAMPS)/netlist: $(TOP_BUILD)/synth.v FORCE
	+@$(call content_stamp,$(TOP_BUILD)/synth.v $(TOP_SDC),)

cells-top: $(TOP_BUILD)/synth.v
	$(PYTHON) flow/rrc_top/unit_cells.py $< $(foreach lef,$(TOP_LAYOUT_LEFS),--lef $(lef)) | tee $(TOP_BUILD)/synth/units.txt

# slice views
# Copies of the slice's hand-off, so that a rebuilt slice is noticed by its
# content and a run keeps the views it started with.
TOP_SLICE_FILES = $(foreach view,rrc_slice.lef rrc_slice_slow.lib rrc_slice_typical.lib rrc_slice_fast.lib final.gds,\
  $(TOP_SLICE_DIR)/$(view))

$(TOP_STAMPS)/views: $(TOP_SLICE_FILES) FORCE
	+@$(call content_stamp,$(TOP_SLICE_FILES),)

$(TOP_VIEW_FILES) &: $(TOP_STAMPS)/views
	mkdir -p $(TOP_VIEWS)
	$(foreach view,rrc_slice.lef rrc_slice_slow.lib rrc_slice_typical.lib rrc_slice_fast.lib,cp $(TOP_SLICE_DIR)/$(view) $(TOP_VIEWS)/$(view);)
	cp $(TOP_SLICE_DIR)/final.gds $(TOP_VIEWS)/rrc_slice.gds

views-top: $(TOP_VIEW_FILES)

# The slice's clock insertion delay is read by the clock stage alone, whose
# stamp holds its content.
TOP_SLICE_CLOCK = $(TOP_VIEWS)/rrc_slice_clock.txt
$(TOP_SLICE_CLOCK): $(TOP_SLICE_DIR)/clock_insertion.txt
	mkdir -p $(TOP_VIEWS)
	cp $< $@

# floorplan and placement
# The flow starts from the project's netlist. make -o keeps it from being made
# again by the flow's own synthesis, so a new netlist clears the earlier results.
TOP_FLOW = cd $(TOP_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD)/synth.v) SLICE_VIEWS=$(TOP_VIEWS) TOOL_SETTINGS=$(TOP_TOOL_SETTINGS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_STAMPS)/netlist
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEW_FILES)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(TOP_RESULTS)/2_floorplan.odb

# The flow does not see its hooks change, so each stage clears its own results
# and those after it when a hook of that stage changes. Every stage's output goes
# to a log of its own, whose tail is shown when the stage fails.
top_flow = $(TOP_FLOW) $(2) > $(abspath $(TOP_BUILD))/flow_$(1).log 2>&1 || { tail -30 $(abspath $(TOP_BUILD))/flow_$(1).log; exit 1; }
top_clear = rm -f $(foreach stage,$(1),$(TOP_RESULTS)/$(stage)_*)
TOP_PLACE_HOOKS = $(addprefix flow/rrc_top/,config.mk outline.py geometry.tcl dont_use.tcl pins.tcl slices.tcl \
  pdn.tcl scan_stitch.tcl place_repair.tcl wire_rc.tcl layer_rc.tcl) flow/scripts/scan_swap.tcl flow/scripts/spares.tcl \
  flow/spares.mk $(TOP_TOOL_SETTINGS)
TOP_CTS_HOOKS = $(addprefix flow/rrc_top/,cts.mk clock_trunk.tcl clock_balance.tcl port_cells.tcl scan_order.tcl post_cts.tcl \
  route_layers.tcl) \
  constraints/rrc_slice.func.sdc
TOP_ROUTE_HOOKS = $(addprefix flow/rrc_top/,route.mk)

$(TOP_STAMPS)/place: FORCE
	+@$(call content_stamp,$(TOP_PLACE_HOOKS),$(PLATFORM_DIR))

$(TOP_STAMPS)/cts: $(TOP_SLICE_CLOCK) FORCE
	+@$(call content_stamp,$(TOP_CTS_HOOKS) $(TOP_SLICE_CLOCK),)

$(TOP_STAMPS)/route: FORCE
	+@$(call content_stamp,$(TOP_ROUTE_HOOKS),)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_STAMPS)/place $(TOP_VIEW_FILES)
	$(call top_clear,2 3 4 5 6)
	$(call top_flow,place,$@ $(TOP_RESULTS)/3_place.sdc)

# clock tree, with setup and hold repair at both corners
cts-top: $(TOP_RESULTS)/4_cts.odb

# The setup margin goes to these two stages only, since the floorplan's setup
# repair would take it too and move the placement.
TOP_SETUP_MARGIN := $(shell sed -n "s/^export TOP_SETUP_MARGIN = //p" flow/rrc_top/cts.mk)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(call top_clear,4 5 6)
	$(call top_flow,cts,do-cts SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN))
	@grep "^clk registers\|^slices\|^cfg_clk:\|^worst slack" $(TOP_BUILD)/flow_cts.log

# global route, with repair on its parasitics
# The congestion report and the slack decide whether detailed routing is worth
# its time.
grt-top: $(TOP_RESULTS)/5_1_grt.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route
	$(call top_clear,5 6)
	$(call top_flow,grt,do-5_1_grt SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN))
	@grep "GRT-9038\|GRT-0018\|FLW-0009" $(TOP_BUILD)/flow_grt.log | tail -3

# detailed route and fill cells
$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_clear,5_2 5_3 5_4 5_route 6)
	$(call top_flow,route,do-5_2_route do-5_3_fillcell do-5_route.sdc)
	@grep "DRT-0199" $(TOP_BUILD)/flow_route.log | tail -1

# slice output budgets on the routed top
# Flat timing of the routed top and its slices, one corner a session, reads
# each copy's output budgets as the budget check of make budgets-top does, and
# the paths still short of them get a hold repair on the top's extraction
# (budget_eco.tcl). The budgets are read again after each of two rounds, and
# the stage fails if a path is still short. A round with no short path leaves
# the database as it is.
TOP_BUDGET = $(abspath $(TOP_BUILD))/budget
TOP_BUDGET_HOOKS = flow/rrc_top/budget_measure.tcl flow/rrc_top/budget_eco.tcl flow/scripts/extract.tcl \
  flow/scripts/export.tcl constraints/rrc_slice.func.sdc
SLICE_BUDGET_RULE := $(shell sed -n "s/^export SLICE_BUDGET_RULE = //p" flow/rrc_top/cts.mk)
# The new cells' nets are estimated until they are routed, and the next reading
# decides whether another round is needed.
SLICE_BUDGET_ECO_LOSS = 2
# the smallest ratio of FF to SS delay of the platform's hold cells and BUFx2
# (budget_eco.tcl)
FF_SS_DELAY_RATIO = 0.56
TOP_BUDGET_SLICE = $(TOP_SLICE_DIR)/final.v $(TOP_SLICE_DIR)/views/rrc_slice.spef
TOP_BUDGET_LEFS = $(TOP_LAYOUT_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SRAM_LEF)
top_budget_libs = $(call top_libs,$(top_corner_$(1)),RVT LVT SLVT) $(SRAM_LIB)

$(TOP_STAMPS)/budget: FORCE
	+@$(call content_stamp,$(TOP_BUDGET_HOOKS) $(TOP_BUDGET_SLICE),$(SLICE_BUDGET_ECO_LOSS) $(FF_SS_DELAY_RATIO))

# $(1): database in the results folder, $(2): label; true if a path is short
define top_budget_measure
	DESIGN_ODB=$(TOP_RESULTS)/$(1) OUT=$(TOP_BUDGET)/$(2) $(TOP_PNR) flow/scripts/export.tcl \
	  > $(TOP_BUDGET)/$(2).export.log 2>&1 || { tail -20 $(TOP_BUDGET)/$(2).export.log; exit 1; }
	DEF=$(TOP_BUDGET)/$(2).def LEFS="$(TOP_LAYOUT_LEFS) $(TOP_VIEWS)/rrc_slice.lef" PLATFORM_DIR=$(PLATFORM_DIR) \
	  OUT=$(TOP_BUDGET)/$(2).spef openroad -no_init -exit flow/scripts/extract.tcl > $(TOP_BUDGET)/$(2).extract.log 2>&1 \
	  || { tail -20 $(TOP_BUDGET)/$(2).extract.log; exit 1; }
	$(foreach corner,slow fast,LEFS="$(TOP_BUDGET_LEFS)" LIBS="$(call top_budget_libs,$(corner))" \
	  TOP_NETLIST=$(TOP_BUDGET)/$(2).v SLICE_NETLIST=$(abspath $(TOP_SLICE_DIR))/final.v \
	  TOP_SPEF=$(TOP_BUDGET)/$(2).spef SLICE_SPEF=$(abspath $(TOP_SLICE_DIR))/views/rrc_slice.spef \
	  SDC=$(abspath $(TOP_SDC)) CORNER_NAME=$(corner) SLICE_SDC=$(abspath constraints/rrc_slice.func.sdc) \
	  SLICE_BUDGET_RULE=$(SLICE_BUDGET_RULE) SLICE_BUDGET_LOSS=$(SLICE_BUDGET_ECO_LOSS) OUT=$(TOP_BUDGET)/$(2)_$(corner).txt \
	  $(TOP_PNR) flow/rrc_top/budget_measure.tcl > $(TOP_BUDGET)/$(2)_$(corner).log 2>&1 \
	  || { tail -20 $(TOP_BUDGET)/$(2)_$(corner).log; exit 1; };)
	grep -h "^allow\|^short\|^untimed" $(TOP_BUDGET)/$(2)_slow.txt $(TOP_BUDGET)/$(2)_fast.txt
endef

# $(1): label of a reading; fails if a path is short in it
top_budget_check = ! grep -h "^short" $(TOP_BUDGET)/$(1)_slow.txt $(TOP_BUDGET)/$(1)_fast.txt \
  || { echo "slice output budgets short in $(1)"; exit 1; }

# $(1): round, $(2): database in, $(3): database out, $(4): label of the reading
define top_budget_round
	$(call top_flow,budget_$(1),run RUN_SCRIPT=$(abspath flow/rrc_top/budget_eco.tcl) TOP_SDC=$(abspath $(TOP_SDC)) \
	  BUDGET_IN=$(2) BUDGET_OUT=$(3) BUDGET_SPEF=$(TOP_BUDGET)/$(4).spef FF_SS_DELAY_RATIO=$(FF_SS_DELAY_RATIO) \
	  BUDGET_MEASURES="$(TOP_BUDGET)/$(4)_slow.txt $(TOP_BUDGET)/$(4)_fast.txt")
	@grep "paths short\|cells added\|DRT-0199" $(TOP_BUILD)/flow_budget_$(1).log | tail -3
endef

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/budget $(TOP_BUDGET_SLICE)
	$(call top_clear,5_4 6)
	rm -f $@
	rm -rf $(TOP_BUDGET)
	mkdir -p $(TOP_BUDGET)
	cp $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_4_budget_0.odb
	$(call top_budget_measure,5_4_budget_0.odb,reading_0)
	$(call top_budget_round,1,5_4_budget_0.odb,5_4_budget_1.odb,reading_0)
	$(call top_budget_measure,5_4_budget_1.odb,reading_1)
	$(call top_budget_round,2,5_4_budget_1.odb,5_4_budget_2.odb,reading_1)
	$(call top_budget_measure,5_4_budget_2.odb,reading_2)
	@$(call top_budget_check,reading_2)
	cp $(TOP_RESULTS)/5_4_budget_2.odb $@

# The stage's last check must fail on a reading that is short, such as the
# first reading of a layout that the stage had to repair.
.PHONY: check-budget-stage-bad
check-budget-stage-bad:
	@test -f $(TOP_BUDGET)/reading_0_slow.txt -a -f $(TOP_BUDGET)/reading_0_fast.txt \
	  || { echo "BUDGET STAGE BAD CASE FAIL: no first reading in $(TOP_BUDGET)"; exit 1; }
	@grep -q "^short" $(TOP_BUDGET)/reading_0_slow.txt $(TOP_BUDGET)/reading_0_fast.txt \
	  || { echo "BUDGET STAGE BAD CASE FAIL: the first reading has no short path to judge"; exit 1; }
	@if ( $(call top_budget_check,reading_0) ) > /dev/null; then \
	  echo "BUDGET STAGE BAD CASE FAIL: the check passed a short reading"; exit 1; fi
	@echo "BUDGET STAGE BAD CASE PASS: the check fails on reading_0, with\
	  $$(cat $(TOP_BUDGET)/reading_0_slow.txt $(TOP_BUDGET)/reading_0_fast.txt | grep -c '^short') short readings at SS and FF"

# final database, parasitics and the GDS with the slice's merged in
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(call top_clear,6)
	$(call top_flow,final,do-finish do-gds)

# sign-off's views
$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.gds &: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

route-top: $(TOP_BUILD)/final.def

# hand-off views of the block
# One timing view per corner, each written in a session of its own from the
# constraints without their driving cells, on the parasitics that sign-off
# extracts, as for the slice.
TOP_VIEWS_OUT = $(TOP_BUILD)/views
TOP_HANDOFF = $(TOP_BUILD)/rrc_top.lef $(foreach corner,slow typical fast,$(TOP_BUILD)/rrc_top_$(corner).lib)
top_corner_slow = SS
top_corner_typical = TT
top_corner_fast = FF
top_view_libs = $(call top_libs,$(top_corner_$(1)),RVT LVT) $(TOP_VIEWS)/rrc_slice_$(1).lib

handoff-top: $(TOP_HANDOFF)

$(TOP_STAMPS)/handoff: FORCE
	+@$(call content_stamp,$(TOP_SDC) flow/rrc_top/views.tcl flow/scripts/extract.tcl flow/rrc_top/abstract.tcl,)

$(TOP_VIEWS_OUT)/rrc_top.sdc: $(TOP_STAMPS)/handoff
	mkdir -p $(TOP_VIEWS_OUT)
	grep -v -e set_driving_cell $(TOP_SDC) > $@

$(TOP_VIEWS_OUT)/rrc_top.spef: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/handoff
	mkdir -p $(TOP_VIEWS_OUT)
	DEF=$(abspath $(TOP_RESULTS))/6_final.def LEFS="$(TOP_LAYOUT_LEFS) $(abspath $(TOP_VIEWS))/rrc_slice.lef" \
	  PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(abspath $@) openroad -no_init -exit flow/scripts/extract.tcl \
	  > $(TOP_VIEWS_OUT)/extract.log 2>&1 || { tail -20 $(TOP_VIEWS_OUT)/extract.log; exit 1; }

$(TOP_BUILD)/rrc_top_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_VIEWS_OUT)/rrc_top.sdc $(TOP_VIEWS_OUT)/rrc_top.spef
	DESIGN_ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(abspath $(TOP_VIEWS_OUT))/rrc_top.spef SDC=$(abspath $(TOP_VIEWS_OUT))/rrc_top.sdc \
	  LIBS="$(call top_view_libs,$*)" CORNER_NAME=$* OUT=$(abspath $@) \
	  $(TOP_PNR) flow/rrc_top/views.tcl > $(TOP_VIEWS_OUT)/$*.log 2>&1 || { tail -20 $(TOP_VIEWS_OUT)/$*.log; exit 1; }

$(TOP_BUILD)/rrc_top.lef: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/handoff
	mkdir -p $(TOP_VIEWS_OUT)
	DESIGN_ODB=$(TOP_RESULTS)/6_final.odb OUT=$(abspath $@) $(TOP_PNR) flow/rrc_top/abstract.tcl \
	  > $(TOP_VIEWS_OUT)/abstract.log 2>&1 || { tail -20 $(TOP_VIEWS_OUT)/abstract.log; exit 1; }

# sign-off of the routed top, every check
# Its reports go to build/signoff/rrc_top, where flat timing reads the final
# netlist and parasitics, only when the top is built in build/ itself.
TOP_SIGNOFF_ARGS ?=
signoff-top: $(TOP_BUILD)/final.def
	signoff run signoff/rrc_top.toml -D build=$(BUILD_DIR) -D slice=$(TOP_SLICE_DIR) -j $(THREADS) \
	  $(if $(filter build,$(BUILD_DIR)),,--out $(abspath $(TOP_BUILD))/signoff) $(TOP_SIGNOFF_ARGS) \
	  > $(TOP_BUILD)/signoff.log 2>&1; status=$$?; tail -40 $(TOP_BUILD)/signoff.log; exit $$status

# feed points of the drop analysis
# The [power] table of signoff/rrc_top.toml holds this output. The bump array is
# an assumption of the analysis, and the straps are read from the routed top.
TOP_BUMP_PITCH = 43.2
TOP_BUMP_PAD = 16
TOP_BUMP_FEEDS = 4

.PHONY: power-sources-top picture-block-top
power-sources-top: $(TOP_BUILD)/final.def
	@$(PYTHON) signoff/bumps.py --def $< --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) --feeds $(TOP_BUMP_FEEDS)

# slice port budgets in place, from the netlists and parasitics of flat timing
budget_session = LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(1))" TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) TOP_SPEF=$(abspath $(call flat_top_spef,$(1))) \
  SLICE_SPEF=$(abspath $(call flat_slice_spef,$(1))) SDC=$(abspath constraints/rrc_top.func.sdc) MODE=func \
  CORNER_NAME=$(1) REPORT=$(abspath $(FLAT_DIR))/budgets_$(1).rpt $(CHECK_PNR) flow/rrc_top/slice_budgets.tcl \
  > $(FLAT_DIR)/budgets_$(1).log 2>&1 || { tail -20 $(FLAT_DIR)/budgets_$(1).log; exit 1; };

budgets-top: $(FLAT_INPUTS)
	mkdir -p $(FLAT_DIR)
	$(foreach corner,slow fast,$(call budget_session,$(corner)))
	grep -h "^budget" $(FLAT_DIR)/budgets_slow.rpt $(FLAT_DIR)/budgets_fast.rpt | sort -k4,4 -k3,3 -k2,2

picture-route-top: $(TOP_BUILD)/final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PNG=$(abspath doc/images/rrc_top_route.png) \
	  LEFS="$(TOP_LAYOUT_LEFS) $(TOP_VIEWS)/rrc_slice.lef" WIRES=1 WIDTH=300 \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(TOP_BUILD)/picture_route.log 2>&1

# the README's picture: slice outlines with their SRAMs and the spine's cells, no wires
picture-block-top: $(TOP_BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON) flow/rrc_top/block_picture.py --top-def $< --slice-def $(TOP_SLICE_DIR)/final.def \
	  $(foreach lef,$(SRAM_LEF) $(TOP_LAYOUT_LEFS),--lef $(lef)) --png doc/images/rrc_top_block.png

# placed views for the checks, the picture and sign-off's early run
$(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v: $(TOP_RESULTS)/3_place.odb
	DESIGN_ODB=$< OUT=$(abspath $(TOP_BUILD))/placed $(TOP_PNR) flow/scripts/export.tcl \
	  > $(TOP_BUILD)/placed.export.log 2>&1
	cp $(TOP_RESULTS)/scan_chains.json $(TOP_BUILD)/scan_chains.json

place-top: $(TOP_BUILD)/placed.def
	DESIGN_ODB=$(TOP_RESULTS)/3_place.odb SDC=$(abspath $(TOP_SDC)) \
	  LIBS="$(TOP_LAYOUT_SLOW_LIBS) $(TOP_VIEWS)/rrc_slice_slow.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(abspath $(TOP_BUILD))/placed.timing.rpt $(TOP_PNR) flow/rrc_top/report_timing.tcl \
	  > $(TOP_BUILD)/placed.timing.log 2>&1
	tail -4 $(TOP_BUILD)/placed.timing.rpt

# sign-off's early run, on the placed design
TOP_SIGNOFF ?= signoff/rrc_top.toml
early-top: $(TOP_BUILD)/placed.def views-top
	signoff run $(TOP_SIGNOFF) --early $< --out $(abspath $(TOP_BUILD))/early \
	  > $(TOP_BUILD)/early.log 2>&1 || (tail -30 $(TOP_BUILD)/early.log; exit 1)
	tail -3 $(TOP_BUILD)/early.log

# floorplan and scan targets of the placed design
check-floorplan-top: $(TOP_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan_top.py --def $< --slice-lef $(TOP_VIEWS)/rrc_slice.lef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --config flow/rrc_top/config.mk --pdn flow/rrc_top/pdn.tcl \
	  --chains $(TOP_BUILD)/scan_chains.json

picture-top: $(TOP_BUILD)/placed.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PNG=$(abspath doc/images/rrc_top_place.png) \
	  LEFS="$(TOP_LAYOUT_LEFS) $(TOP_VIEWS)/rrc_slice.lef" \
	  openroad -no_init -gui -exit flow/rrc_top/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

equivalence-top: $(TOP_BUILD)/placed.v
	$(top-equivalence)

# checks of the placed top, as CI runs them
ci-top: check-floorplan-top early-top equivalence-top

clean-top:
	rm -rf $(TOP_BUILD)
