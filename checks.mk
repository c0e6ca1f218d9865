# checks of the project's own, beside sign-off
# Each level is checked on its placed views until it is routed. A check that
# cannot run fails.
CHECKS_DIR ?= $(abspath $(BUILD_DIR))/checks
SLICE_SIGNOFF_OUT ?= $(if $(filter build,$(BUILD_DIR)),build/signoff/rrc_slice,$(SLICE_BUILD)/signoff)
TOP_SIGNOFF_OUT ?= $(if $(filter build,$(BUILD_DIR)),build/signoff/rrc_top,$(TOP_BUILD)/signoff)
CHECK_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
CHECK_MACRO_MODEL = models/fakeram_256x64.sv
CHECK_PNR = env -u FLOW_SCAN_FREE $(PNR_EXE) -no_init -threads $(THREADS) -exit

.PHONY: budget-coverage budget-coverage-bad
.PHONY: own-checks check-top-floorplan scan-shift-slice scan-shift-top x-reset x-reset-slice x-reset-top \
  flat-timing clock-tree

own-checks: check-top-floorplan scan-shift-slice scan-shift-top x-reset x-reset-slice x-reset-top flat-timing clock-tree \
  check-slice-clock check-slice-clock-bad budgets-top budget-coverage budget-coverage-bad model-timing model-timing-top model-timing-bad check-sram-pads-bad check-spares check-spares-bad

# slice port budgets against the budget record's rule
# Each group's -max and -min as the slice's constraints give them: 60% of the
# 889 ps period, and 580 and -35 ps for the cmb_ outputs. Every copy must
# cover each by SLICE_BUDGET_RULE on flat timing (make budgets-top). The bad
# case asks for 1000 ps, which no cell has, and must fail.
SLICE_BUDGET_RULE ?= $(shell sed -n "s/^export SLICE_BUDGET_RULE = //p" flow/rrc_top/cts.mk)
SLICE_BUDGET_GROUPS = seq_:input:533.4:0 app_:input:533.4:0 cap_:input:533.4:0 pri_:input:533.4:0 \
  wgt_:input:533.4:0 pri_:output:533.4:0 cmb_:output:580:-35 cnt_:output:533.4:0
budget_coverage = $(PYTHON) scripts/budget_coverage.py --budget $(SLICE_BUDGET_GROUPS) --build flat=$(FLAT_DIR) --fail

budget-coverage: budgets-top
	$(budget_coverage) --rule $(SLICE_BUDGET_RULE) > $(FLAT_DIR)/budget_coverage.rst

budget-coverage-bad: budgets-top
	if $(budget_coverage) --rule 1000 > /dev/null 2> $(FLAT_DIR)/budget_coverage_bad.log; then \
	  echo "BUDGET COVERAGE BAD CASE FAIL: a rule of 1000 ps passed"; exit 1; fi
	grep -q "^BUDGET COVERAGE FAIL" $(FLAT_DIR)/budget_coverage_bad.log
	@echo "BUDGET COVERAGE BAD CASE PASS"

# top floorplan
TOP_FLOORPLAN_DEF ?= $(TOP_BUILD)/placed.def
# the same path as the rule that copies it (rrc_top.mk), so that make knows how to make it
TOP_SLICE_LEF ?= $(TOP_VIEWS)/rrc_slice.lef

TOP_FLOORPLAN_CHAINS ?= $(TOP_BUILD)/scan_chains.json

check-top-floorplan: $(TOP_FLOORPLAN_DEF) $(TOP_SLICE_LEF) $(TOP_FLOORPLAN_CHAINS)
	$(PYTHON) scripts/check_floorplan_top.py --def $(TOP_FLOORPLAN_DEF) --slice-lef $(TOP_SLICE_LEF) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --config flow/rrc_top/config.mk --pdn flow/rrc_top/pdn.tcl \
	  --chains $(TOP_FLOORPLAN_CHAINS)

# scan shift through every chain
# The netlists and their chain records are arguments, the placed ones by default.
SCAN_SLICE_NETLIST ?= $(SLICE_BUILD)/placed.v
SCAN_SLICE_CHAINS ?= $(SLICE_BUILD)/scan_chains.json
SCAN_TOP_NETLIST ?= $(TOP_BUILD)/placed.v
SCAN_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.json
scan_prepare = $(PYTHON) scripts/scan_shift.py prepare $(foreach model,$(CHECK_CELL_MODELS),--cell-model $(model)) \
  --macro-model $(CHECK_MACRO_MODEL) --bench tb/scan_shift_tb.sv --out $(CHECKS_DIR)/$(1)
scan_judge = $(call check_simulate,$(CHECKS_DIR)/$(1),scan_shift_tb); \
  $(PYTHON) scripts/scan_shift.py judge --log $(CHECKS_DIR)/$(1)/sim.log --status $$? --out $(CHECKS_DIR)/$(1)

scan-shift-slice: $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	$(call scan_prepare,scan_slice) --level slice --netlist $(SCAN_SLICE_NETLIST) --chains $(SCAN_SLICE_CHAINS)
	$(call scan_judge,scan_slice)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_TOP_CHAINS) $(SCAN_SLICE_NETLIST) $(SCAN_SLICE_CHAINS)
	$(call scan_prepare,scan_top) --level top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) \
	  --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS)
	$(call scan_judge,scan_top)

# control outputs after reset, from an unknown state
# The RTL run is the check. The netlist runs take the same netlists as the
# scan shift.
x_prepare = $(PYTHON) scripts/x_after_reset.py prepare --macro-model $(CHECK_MACRO_MODEL) \
  --bench tb/rrc_xcheck_tb.sv --out $(CHECKS_DIR)/$(1)
x_judge = $(call check_simulate,$(CHECKS_DIR)/$(1),rrc_xcheck_tb); \
  $(PYTHON) scripts/x_after_reset.py judge --log $(CHECKS_DIR)/$(1)/sim.log --status $$?

x-reset:
	$(call x_prepare,x_rtl) --level rtl
	$(call x_judge,x_rtl)

x-reset-slice: $(SCAN_SLICE_NETLIST)
	$(call x_prepare,x_slice) --level slice --slice-netlist $(SCAN_SLICE_NETLIST) \
	  $(foreach model,$(CHECK_CELL_MODELS),--cell-model $(model))
	$(call x_judge,x_slice)

x-reset-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call x_prepare,x_top) --level top --netlist $(SCAN_TOP_NETLIST) --slice-netlist $(SCAN_SLICE_NETLIST) \
	  $(foreach model,$(CHECK_CELL_MODELS),--cell-model $(model))
	$(call x_judge,x_top)

# flat timing of the top with its four slices
# A level given as a placed database (FLAT_TOP_DB, FLAT_SLICE_DB) is timed on
# its placement parasitics, and otherwise on the final netlist and the
# extraction of its sign-off run. Clocks are propagated once both levels have a
# tree, and ideal before (FLAT_CLOCKS=ideal).
FLAT_DIR = $(CHECKS_DIR)/flat
FLAT_CLOCKS ?= propagated
FLAT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(SRAM_LEF)
flat_libs = $(call top_libs,$(flat_corner_$(1)),RVT LVT SLVT) $(SRAM_LIB)
flat_corner_slow = SS
flat_corner_fast = FF
flat_corner_typical = TT

ifdef FLAT_TOP_DB
FLAT_TOP_NETLIST = $(FLAT_DIR)/rrc_top_placed.v
flat_top_spef = $(FLAT_DIR)/rrc_top_placed.spef
else
FLAT_TOP_NETLIST ?= $(TOP_SIGNOFF_OUT)/layout/final.v
flat_top_spef = $(TOP_SIGNOFF_OUT)/parasitics/$(flat_corner_$(1)).spef
endif
ifdef FLAT_SLICE_DB
FLAT_SLICE_NETLIST = $(FLAT_DIR)/rrc_slice_placed.v
flat_slice_spef = $(FLAT_DIR)/rrc_slice_placed.spef
else
FLAT_SLICE_NETLIST ?= $(SLICE_SIGNOFF_OUT)/layout/final.v
flat_slice_spef = $(SLICE_SIGNOFF_OUT)/parasitics/$(flat_corner_$(1)).spef
endif
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(foreach corner,slow fast,$(call flat_top_spef,$(corner)) \
  $(call flat_slice_spef,$(corner)))

$(FLAT_DIR)/rrc_top_placed.v $(FLAT_DIR)/rrc_top_placed.spef &: $(FLAT_TOP_DB)
	mkdir -p $(FLAT_DIR)
	DESIGN_ODB=$(abspath $<) LIBS="$(call flat_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(abspath $(FLAT_DIR))/rrc_top_placed \
	  $(CHECK_PNR) scripts/flat_timing_estimate.tcl > $(FLAT_DIR)/rrc_top_placed.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/rrc_top_placed.log; exit 1; }

$(FLAT_DIR)/rrc_slice_placed.v $(FLAT_DIR)/rrc_slice_placed.spef &: $(FLAT_SLICE_DB)
	mkdir -p $(FLAT_DIR)
	DESIGN_ODB=$(abspath $<) LIBS="$(call flat_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(abspath $(FLAT_DIR))/rrc_slice_placed \
	  $(CHECK_PNR) scripts/flat_timing_estimate.tcl > $(FLAT_DIR)/rrc_slice_placed.log 2>&1 \
	  || { tail -20 $(FLAT_DIR)/rrc_slice_placed.log; exit 1; }

# one session for each mode and corner
flat_session = LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(2))" TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) TOP_SPEF=$(abspath $(call flat_top_spef,$(2))) \
  SLICE_SPEF=$(abspath $(call flat_slice_spef,$(2))) SDC=$(abspath constraints/rrc_top.$(1).sdc) CLOCKS=$(FLAT_CLOCKS) \
  MODE=$(1) CORNER_NAME=$(2) REPORT=$(abspath $(FLAT_DIR))/$(1)_$(2).rpt \
  $(CHECK_PNR) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -h "^setup\|^hold" $(FLAT_DIR)/$(1)_$(2).rpt 2>/dev/null; \
  if [ $$status -ne 0 ]; then failed=1; grep -h "ERROR\|FAIL" $(FLAT_DIR)/$(1)_$(2).log $(FLAT_DIR)/$(1)_$(2).rpt | head -5; fi;

# SS and FF bound the timing, and TT is timed too, since the specification asks
# for every mode at every corner.
FLAT_CORNERS ?= slow typical fast
flat-timing: $(FLAT_INPUTS) $(foreach corner,typical,$(call flat_top_spef,$(corner)) $(call flat_slice_spef,$(corner)))
	mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(call flat_session,$(mode),$(corner)))) \
	if [ $$failed -eq 0 ]; then echo "FLAT TIMING PASS"; else echo "FLAT TIMING FAIL"; exit 1; fi

# clock tree across both levels
CLOCK_BLOCK_LIMIT ?= 595
CLOCK_SLICE_LIMIT ?= 350
CLOCK_SKEW_LIMIT ?= 100
CLOCK_FANOUT_LIMIT ?= 100
CLOCK_BALANCE_LIMIT ?= 10
clock_session = LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(1))" TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) TOP_SPEF=$(abspath $(call flat_top_spef,$(1))) \
  SLICE_SPEF=$(abspath $(call flat_slice_spef,$(1))) SDC=$(abspath constraints/rrc_top.func.sdc) \
  BLOCK_LIMIT=$(CLOCK_BLOCK_LIMIT) SLICE_LIMIT=$(CLOCK_SLICE_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  FANOUT_LIMIT=$(CLOCK_FANOUT_LIMIT) BALANCE_LIMIT=$(CLOCK_BALANCE_LIMIT) CORNER_NAME=$(1) REPORT=$(abspath $(FLAT_DIR))/clock_$(1).rpt \
  $(CHECK_PNR) scripts/clock_tree_report.tcl > $(FLAT_DIR)/clock_$(1).log 2>&1; status=$$?; \
  grep -hv "^clock net\|^netlists\|^parasitics" $(FLAT_DIR)/clock_$(1).rpt 2>/dev/null; \
  if [ $$status -ne 0 ]; then failed=1; grep -h "ERROR" $(FLAT_DIR)/clock_$(1).log | head -5; fi;

clock-tree: $(FLAT_INPUTS)
	mkdir -p $(FLAT_DIR)
	@failed=0; \
	$(foreach corner,slow fast,$(call clock_session,$(corner))) \
	if [ $$failed -eq 0 ]; then echo "CLOCK TREE PASS"; else echo "CLOCK TREE FAIL"; exit 1; fi

# slice timing views against flat timing
# Every port group of every slice copy is timed through the same pins twice,
# once on the slice's timing views as the top's sign-off reads them and once
# flat, each view, mode and corner in a session of its own. The flat session
# reads the constraints as the model session resolved them, so that the port
# budgets of both count from the same register. A view may be optimistic by at
# most MODEL_TOLERANCE ps in any group. The views give the top's clock net the
# slice's clock pin as a lumped load, which alone makes them up to 2 ps
# optimistic. The views are read where they lie and never made here.
.PHONY: model-timing model-timing-top model-timing-bad
MODEL_DIR = $(CHECKS_DIR)/model
MODEL_VIEWS ?= $(TOP_SLICE_DIR)
MODEL_TOLERANCE ?= 5
MODEL_MODES ?= func shift
MODEL_CORNERS ?= slow typical fast
MODEL_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(foreach corner,$(MODEL_CORNERS),$(call flat_top_spef,$(corner)) \
  $(call flat_slice_spef,$(corner)))
model_report = $(abspath $(MODEL_DIR))/$(1)_$(2)_$(3)
model_view = $(if $(filter model,$(1)),LEFS="$(FLAT_LEFS) $(abspath $(MODEL_VIEWS))/rrc_slice.lef" \
  LIBS="$(call flat_libs,$(3)) $(abspath $(MODEL_VIEWS))/rrc_slice_$(3).lib" SDC=$(abspath constraints/rrc_top.$(2).sdc) \
  WRITE_SDC=$(call model_report,model,$(2),$(3)).sdc,LEFS="$(FLAT_LEFS)" LIBS="$(call flat_libs,$(3))" \
  SDC=$(call model_report,model,$(2),$(3)).sdc)
model_session = VIEW=$(1) $(call model_view,$(1),$(2),$(3)) TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) \
  SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) TOP_SPEF=$(abspath $(call flat_top_spef,$(3))) \
  SLICE_SPEF=$(abspath $(call flat_slice_spef,$(3))) MODE=$(2) CORNER_NAME=$(3) REPORT=$(call model_report,$(1),$(2),$(3)).rpt \
  $(CHECK_PNR) scripts/model_timing.tcl > $(MODEL_DIR)/$(1)_$(2)_$(3).log 2>&1 \
  || { failed=1; grep -h "ERROR\|FAIL" $(MODEL_DIR)/$(1)_$(2)_$(3).log $(MODEL_DIR)/$(1)_$(2)_$(3).rpt 2>/dev/null | head -5; };

model-timing: $(MODEL_INPUTS)
	mkdir -p $(MODEL_DIR)
	rm -f $(MODEL_DIR)/*.rpt $(MODEL_DIR)/*.sdc $(MODEL_DIR)/compare.txt
	@failed=0; \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach view,model flat,$(call model_session,$(view),$(mode),$(corner))))) \
	$(PYTHON) scripts/model_compare.py --dir $(MODEL_DIR) --modes $(MODEL_MODES) --corners $(MODEL_CORNERS) \
	  --tolerance $(MODEL_TOLERANCE) --out $(MODEL_DIR)/compare.txt || failed=1; \
	[ $$failed -eq 0 ]

# the block's timing views against flat timing
# The block view is a wrapper that holds one instance of the block's view, each
# pin tied to a port of the block's name, and it is compared with both levels
# timed flat at every port group, as chip integration would read the view. The
# flat session goes first, because it resolves the block's constraints and
# writes them for the wrapper with each reference register's clock arrival as a
# number (scripts/top_view_timing.tcl). The views come from the hand-off rules
# of the top, so this check builds them.
# The reset inputs are listed and not judged. Their only check is a bound to the
# first synchronizer stage that ignores the clock latency, and a view can give
# their path only against its clock pin, which reads 160 to 320 ps optimistic.
# A group check may also be listed with a bound of its own (GROUP:DIRECTION:
# CHECK:BOUND), and is then judged against that bound and reported as a listed
# miss over the tolerance. None is listed so now: the det_llr_ input hold, 7.4 ps
# optimistic at SS in make_signoff_14, was cured at its cause by placing that
# group's port cells at their pins (flow/rrc_top/port_cells.tcl, run record
# view_timing_02).
MODEL_TOP_DIR = $(CHECKS_DIR)/model_top
MODEL_TOP_VIEWS ?= $(TOP_BUILD)
MODEL_TOP_LISTED = rst_n:input:setup cfg_rst_n:input:setup
top_view_session = VIEW=$(1) MODE=$(2) CORNER_NAME=$(3) LEFS="$(FLAT_LEFS)" \
  LIBS="$(call flat_libs,$(3))$(if $(filter block,$(1)), $(abspath $(5))/rrc_top_$(3).lib)" \
  SDC=$(if $(filter flat,$(1)),$(abspath constraints/rrc_top.$(2).sdc) WRITE_SDC=$(abspath $(4))/flat_$(2)_$(3).sdc,$(abspath $(4))/flat_$(2)_$(3).sdc) \
  TOP_NETLIST=$(abspath $(FLAT_TOP_NETLIST)) SLICE_NETLIST=$(abspath $(FLAT_SLICE_NETLIST)) \
  TOP_SPEF=$(abspath $(call flat_top_spef,$(3))) SLICE_SPEF=$(abspath $(call flat_slice_spef,$(3))) \
  REPORT=$(abspath $(4))/$(1)_$(2)_$(3).rpt $(CHECK_PNR) scripts/top_view_timing.tcl > $(4)/$(1)_$(2)_$(3).log 2>&1 \
  || { failed=1; grep -h "ERROR\|FAIL" $(4)/$(1)_$(2)_$(3).log $(4)/$(1)_$(2)_$(3).rpt 2>/dev/null | head -5; };
top_view_compare = $(PYTHON) scripts/model_compare.py --level top --dir $(1) --modes $(2) --corners $(3) \
  --tolerance $(MODEL_TOLERANCE) --listed $(MODEL_TOP_LISTED) --out $(1)/compare.txt

model-timing-top: $(MODEL_INPUTS) $(foreach corner,$(MODEL_CORNERS),$(MODEL_TOP_VIEWS)/rrc_top_$(corner).lib)
	mkdir -p $(MODEL_TOP_DIR)
	rm -f $(MODEL_TOP_DIR)/*.rpt $(MODEL_TOP_DIR)/*.sdc $(MODEL_TOP_DIR)/*.v $(MODEL_TOP_DIR)/compare.txt
	@failed=0; \
	$(foreach mode,$(MODEL_MODES),$(foreach corner,$(MODEL_CORNERS),$(foreach view,flat block,\
	  $(call top_view_session,$(view),$(mode),$(corner),$(MODEL_TOP_DIR),$(MODEL_TOP_VIEWS))))) \
	$(call top_view_compare,$(MODEL_TOP_DIR),$(MODEL_MODES),$(MODEL_CORNERS)) || failed=1; \
	[ $$failed -eq 0 ]

# The bad view is the block's slow view with the hold arcs of every dec_app_
# input made 20 ps optimistic. The comparison must fail on that group and on
# nothing else.
MODEL_BAD_DIR = $(CHECKS_DIR)/model_bad
MODEL_BAD_SOURCE ?= $(TOP_BUILD)/rrc_top_slow.lib

model-timing-bad: $(MODEL_INPUTS) $(MODEL_BAD_SOURCE)
	rm -rf $(MODEL_BAD_DIR)
	mkdir -p $(MODEL_BAD_DIR)
	$(PYTHON) tests/cases/optimistic_view.py --lib $(MODEL_BAD_SOURCE) --prefix dec_app_ --check hold --by 20 \
	  --out $(MODEL_BAD_DIR)/rrc_top_slow.lib
	@failed=0; \
	$(foreach view,flat block,$(call top_view_session,$(view),func,slow,$(MODEL_BAD_DIR),$(MODEL_BAD_DIR))) \
	$(call top_view_compare,$(MODEL_BAD_DIR),func,slow) > $(MODEL_BAD_DIR)/compare.log; status=$$?; \
	fails=$$(grep -c "^FAIL" $(MODEL_BAD_DIR)/compare.log); \
	if [ $$failed -eq 0 ] && [ $$status -eq 1 ] && [ $$fails -eq 1 ] && \
	  grep -q "^FAIL: view optimistic by more than .*: dec_app_ input rrc_top func slow hold" $(MODEL_BAD_DIR)/compare.log; then \
	  grep "^FAIL" $(MODEL_BAD_DIR)/compare.log; echo "MODEL TIMING BAD CASE PASS"; \
	else tail -5 $(MODEL_BAD_DIR)/compare.log; echo "MODEL TIMING BAD CASE FAIL: the check did not fail on the dec_app_ hold alone"; exit 1; fi

# SRAM pads
# The pad stage's check must fail on the grid as drawn before the stage. The
# grid's settings are read from the slice's flow settings.
SRAM_PADS_ODB ?= $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb
slice_setting = $(shell sed -n 's/^export $(1) = //p' flow/rrc_slice/config.mk)

.PHONY: check-sram-pads-bad

check-sram-pads-bad: $(SLICE_RESULTS)/2_floorplan.odb
	mkdir -p $(CHECKS_DIR)
	@DESIGN_ODB=$(SRAM_PADS_ODB) \
	  $(foreach v,M6_BAND_PERIOD M6_BAND_FREE MACRO_COLUMN_CHANNEL MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y,$(v)=$(call slice_setting,$(v))) \
	  $(CHECK_PNR) tests/cases/sram_pads_old_grid.tcl > $(CHECKS_DIR)/sram_pads_bad.log 2>&1; \
	if [ $$? -ne 0 ] && grep -q "FLW-0972" $(CHECKS_DIR)/sram_pads_bad.log; then \
	  grep "FLW-0972" $(CHECKS_DIR)/sram_pads_bad.log | head -1; echo "SRAM PADS BAD CASE PASS"; \
	else tail -5 $(CHECKS_DIR)/sram_pads_bad.log; echo "SRAM PADS BAD CASE FAIL: the check did not fail on the old grid"; exit 1; fi

# spare cells
# Each level's routed DEF is held to the plan in flow/spares.mk and to its own
# cluster count and keep-out. The plan's settings are read here but not passed
# on to the tools that make runs.
include flow/spares.mk
unexport SPARE_CELLS SPARE_TIES SPARE_CELL_SUFFIX SPARE_ROWS SPARE_REACH_LIMIT

SPARES_SLICE_DEF ?= $(SLICE_BUILD)/final.def
SPARES_SLICE_CHAINS ?= $(SLICE_RESULTS)/scan_chains.json
SPARES_TOP_DEF ?= $(TOP_BUILD)/final.def
SPARES_TOP_CHAINS ?= $(TOP_ORDERED_CHAINS)
SPARES_BAD_DIR = $(CHECKS_DIR)/spares_bad
level_setting = $(shell sed -n 's/^export $(2) = //p' flow/$(1)/config.mk)
spares_lefs_rrc_slice = $(FLAT_LEFS)
spares_lefs_rrc_top = $(FLAT_LEFS) $(TOP_SLICE_LEF)
spares_check = $(PYTHON) scripts/check_spares.py --sdc constraints/$(1).func.sdc \
  $(addprefix --lef ,$(spares_lefs_$(1))) $(addprefix --liberty ,$(call flat_libs,slow)) \
  --cells "$(SPARE_CELLS)" --ties "$(SPARE_TIES)" --suffix $(SPARE_CELL_SUFFIX) --reach-limit $(SPARE_REACH_LIMIT) \
  --clusters $(call level_setting,$(1),SPARE_CLUSTERS) \
  $(addprefix --keep-out-master ,$(call level_setting,$(1),SPARE_KEEP_OUT_MASTER)) $(2)

.PHONY: check-spares check-spares-slice check-spares-top check-spares-bad spare-list-slice spare-list-top

check-spares: check-spares-slice check-spares-top

check-spares-slice: $(SPARES_SLICE_DEF) $(SPARES_SLICE_CHAINS)
	$(call spares_check,rrc_slice,--def $(SPARES_SLICE_DEF) --chains $(SPARES_SLICE_CHAINS))

check-spares-top: $(SPARES_TOP_DEF) $(SPARES_TOP_CHAINS) $(TOP_SLICE_LEF)
	$(call spares_check,rrc_top,--def $(SPARES_TOP_DEF) --chains $(SPARES_TOP_CHAINS))

# spare lists of the hand-off, written only when the check passes
spare-list-slice: $(SLICE_BUILD)/spares.csv
spare-list-top: $(TOP_BUILD)/spares.csv

$(SLICE_BUILD)/spares.csv: $(SPARES_SLICE_DEF) $(SPARES_SLICE_CHAINS)
	mkdir -p $(@D)
	rm -f $@
	$(call spares_check,rrc_slice,--def $(SPARES_SLICE_DEF) --chains $(SPARES_SLICE_CHAINS) --list $@) > $(@D)/spares.log 2>&1 \
	  || { tail -20 $(@D)/spares.log; exit 1; }
	tail -2 $(@D)/spares.log

$(TOP_BUILD)/spares.csv: $(SPARES_TOP_DEF) $(SPARES_TOP_CHAINS) $(TOP_SLICE_LEF)
	mkdir -p $(@D)
	rm -f $@
	$(call spares_check,rrc_top,--def $(SPARES_TOP_DEF) --chains $(SPARES_TOP_CHAINS) --list $@) > $(@D)/spares.log 2>&1 \
	  || { tail -20 $(@D)/spares.log; exit 1; }
	tail -2 $(@D)/spares.log

# The bad copies are made from the slice's routed DEF and chain record. Each
# must fail the check for its own reason (the word after the colon), and not
# as an unreadable input, and the good inputs must pass first.
SPARES_BAD_CASES = open_input.def:inputs removed_cluster.def:cluster output_drives.def:outputs clock_net.def:clock \
  scan_chain.json:scan

check-spares-bad: $(SPARES_SLICE_DEF) $(SPARES_SLICE_CHAINS)
	rm -rf $(SPARES_BAD_DIR)
	$(PYTHON) tests/cases/spares_bad.py --def $(SPARES_SLICE_DEF) --chains $(SPARES_SLICE_CHAINS) --out $(SPARES_BAD_DIR)
	@$(call spares_check,rrc_slice,--def $(SPARES_SLICE_DEF) --chains $(SPARES_SLICE_CHAINS)) > $(SPARES_BAD_DIR)/good.log 2>&1 \
	  || { tail -3 $(SPARES_BAD_DIR)/good.log; echo "SPARES BAD CASE FAIL: the good inputs do not pass"; exit 1; }; \
	failed=0; \
	for case in $(SPARES_BAD_CASES); do \
	  file=$${case%%:*}; word=$${case#*:}; log=$(SPARES_BAD_DIR)/$${file%.*}.log; \
	  def=$(SPARES_SLICE_DEF); chains=$(SPARES_SLICE_CHAINS); \
	  case $$file in *.json) chains=$(SPARES_BAD_DIR)/$$file;; *) def=$(SPARES_BAD_DIR)/$$file;; esac; \
	  $(call spares_check,rrc_slice,--def $$def --chains $$chains) > $$log 2>&1; status=$$?; \
	  verdict=$$(tail -1 $$log); \
	  if [ $$status -eq 1 ] && echo "$$verdict" | grep -q "^SPARES FAIL:.*$$word"; then \
	    echo "$$file, $$verdict: SPARES BAD CASE PASS"; \
	  else echo "$$file, status $$status, $$verdict: SPARES BAD CASE FAIL"; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# slice insertion delay under the top's balance
# The routed top must have been balanced on the routed slice's own
# measurement. The smallest step of the balance's delay cells is 6.4 ps at FF
# (a BUFx2_ASAP7_75t_L at the chain's head), so a figure off by half of it
# could have changed the chain. The bad case is the top's record with every
# mean 17 ps late, the error of a slice measurement one build old in release
# 1.2.
SLICE_CLOCK_TOLERANCE = 3
SLICE_CLOCK_ASSUMED ?= $(TOP_RESULTS)/clock_balance.txt
SLICE_CLOCK_MEASURED ?= $(SLICE_BUILD)/clock_insertion.txt

.PHONY: check-slice-clock check-slice-clock-bad
check-slice-clock: $(SLICE_CLOCK_MEASURED)
	$(PYTHON) scripts/check_slice_clock.py --assumed $(SLICE_CLOCK_ASSUMED) --measured $(SLICE_CLOCK_MEASURED) \
	  --tolerance $(SLICE_CLOCK_TOLERANCE)

check-slice-clock-bad: $(SLICE_CLOCK_MEASURED)
	mkdir -p $(CHECKS_DIR)
	awk '/^(slow|fast) / { $$3 += 17 } { print }' $(SLICE_CLOCK_ASSUMED) > $(CHECKS_DIR)/slice_clock_stale.txt
	@$(PYTHON) scripts/check_slice_clock.py --assumed $(CHECKS_DIR)/slice_clock_stale.txt --measured $(SLICE_CLOCK_MEASURED) \
	  --tolerance $(SLICE_CLOCK_TOLERANCE) > $(CHECKS_DIR)/slice_clock_stale.log 2>&1; status=$$?; \
	tail -1 $(CHECKS_DIR)/slice_clock_stale.log; \
	if [ $$status -eq 1 ] && tail -1 $(CHECKS_DIR)/slice_clock_stale.log | grep -q "^SLICE CLOCK FAIL: the top"; then \
	  echo "SLICE CLOCK BAD CASE PASS"; else echo "SLICE CLOCK BAD CASE FAIL: the check passed a stale figure"; exit 1; fi

# measurements behind the top's clock and hold settings
# Neither is a check. clock-leads gives each tree's lead of the balance's
# trial routes over the extraction of the routed top (CLOCK_ROUTE_LEAD_* in
# flow/rrc_top/cts.mk), and hold-margin what every near-critical hold endpoint
# at FF lost from the last repair's trial routes to that extraction
# (HOLD_SLACK_MARGIN). Both read the extraction of the hand-off views.
MEASURE_DIR = $(CHECKS_DIR)/measure
MEASURE_SPEF = $(TOP_VIEWS_OUT)/rrc_top.spef
measure_libs = $(call top_libs,$(top_corner_$(1)),RVT LVT) $(TOP_VIEWS)/rrc_slice_$(1).lib

.PHONY: clock-leads hold-margin setup-margin
clock-leads: $(MEASURE_SPEF) $(TOP_SLICE_CLOCK)
	mkdir -p $(MEASURE_DIR)
	$(foreach corner,slow fast,DESIGN_ODB=$(TOP_RESULTS)/6_final.odb SPEF=$(abspath $(MEASURE_SPEF)) \
	  SDC=$(abspath $(TOP_SDC)) LIBS="$(call measure_libs,$(corner))" SLICE_CLOCK_FILE=$(abspath $(TOP_SLICE_CLOCK)) \
	  CORNER_NAME=$(corner) OUT=$(MEASURE_DIR)/clock_means_$(corner).txt $(CHECK_PNR) scripts/clock_means.tcl \
	  > $(MEASURE_DIR)/clock_means_$(corner).log 2>&1 || { tail -20 $(MEASURE_DIR)/clock_means_$(corner).log; exit 1; };)
	$(PYTHON) scripts/clock_leads.py --cts-log $(TOP_BUILD)/flow_cts.log --settings flow/rrc_top/cts.mk \
	  --means $(MEASURE_DIR)/clock_means_slow.txt $(MEASURE_DIR)/clock_means_fast.txt | tee $(MEASURE_DIR)/clock_leads.txt

# Endpoints are taken 40 ps beyond the 60 ps window, so that one that moves
# across the window's edge is found on both sides.
HOLD_MARGIN_ENDPOINTS = 40000
HOLD_MARGIN_SLACK = 114
hold_endpoints = DESIGN_ODB=$(TOP_RESULTS)/$(1) SDC=$(abspath $(TOP_SDC)) LIBS="$(call measure_libs,$(or $(4),fast))" \
  ENDPOINTS=$(HOLD_MARGIN_ENDPOINTS) SLACK_MAX=$(HOLD_MARGIN_SLACK) OUT=$(MEASURE_DIR)/hold_$(2).txt \
  PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_LAYERS=$(abspath flow/rrc_top/route_layers.tcl) \
  WIRE_RC=$(abspath flow/rrc_top/wire_rc.tcl) $(3) \
  $(CHECK_PNR) scripts/hold_endpoints.tcl > $(MEASURE_DIR)/hold_$(2).log 2>&1 || { tail -20 $(MEASURE_DIR)/hold_$(2).log; exit 1; }

hold-margin: $(MEASURE_SPEF)
	mkdir -p $(MEASURE_DIR)
	$(call hold_endpoints,5_1_grt.odb,routes,)
	$(call hold_endpoints,6_final.odb,extracted,SPEF=$(abspath $(MEASURE_SPEF)))
	$(PYTHON) scripts/hold_endpoints_compare.py --routes $(MEASURE_DIR)/hold_routes.txt \
	  --extracted $(MEASURE_DIR)/hold_extracted.txt --chains $(TOP_ORDERED_CHAINS) \
	  --margin $(shell sed -n "s/^export HOLD_SLACK_MARGIN = //p" flow/rrc_top/cts.mk) | tee $(MEASURE_DIR)/hold_margin.txt

# setup-margin: the same for setup at SS, with the setup margin of the repair
# (SETUP_SLACK_MARGIN)
SETUP_MARGIN_SLACK = 100
setup-margin: $(MEASURE_SPEF)
	mkdir -p $(MEASURE_DIR)
	$(call hold_endpoints,5_1_grt.odb,setup_routes,PATH_DELAY=max SLACK_MAX=$(SETUP_MARGIN_SLACK),slow)
	$(call hold_endpoints,6_final.odb,setup_extracted,PATH_DELAY=max SLACK_MAX=$(SETUP_MARGIN_SLACK) SPEF=$(abspath $(MEASURE_SPEF)),slow)
	$(PYTHON) scripts/hold_endpoints_compare.py --check "setup at SS" --routes $(MEASURE_DIR)/hold_setup_routes.txt \
	  --extracted $(MEASURE_DIR)/hold_setup_extracted.txt --chains $(TOP_ORDERED_CHAINS) \
	  --margin $(or $(shell sed -n "s/^export TOP_SETUP_MARGIN = //p" flow/rrc_top/cts.mk),0) | tee $(MEASURE_DIR)/setup_margin.txt
