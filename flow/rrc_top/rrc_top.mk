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

# placed slice database of the slice flow
SLICE_PLACED ?= $(BUILD_DIR)/rrc_slice/orfs/results/asap7/rrc_slice/base/3_6_place_repair_timing.odb

.PHONY: synth-top cells-top views-top floorplan-top place-top early-top check-floorplan-top picture-top \
  equivalence-top ci-top clean-top

# synthesis
synth-top: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl tools/top.mk
	$(top-synthesize)

cells-top: $(TOP_BUILD)/synth.v
	$(PYTHON) flow/rrc_top/unit_cells.py $< $(foreach lef,$(TOP_LAYOUT_LEFS),--lef $(lef)) | tee $(TOP_BUILD)/synth/units.txt

# slice views
# One timing view per corner, each in a session of its own, from the slice's
# constraints without their driving cells, and the abstract from the slow session.
$(TOP_VIEWS)/rrc_slice.sdc: constraints/rrc_slice.func.sdc
	mkdir -p $(TOP_VIEWS)
	grep -v set_driving_cell $< > $@

$(TOP_VIEWS)/rrc_slice_%.lib: $(SLICE_PLACED) $(TOP_VIEWS)/rrc_slice.sdc flow/rrc_top/slice_views.tcl
	SLICE_DB=$(abspath $(SLICE_PLACED)) SLICE_SDC=$(TOP_VIEWS)/rrc_slice.sdc CORNER_NAME=$* \
	  LIBS="$(call top_libs,$(top_corner_$*),RVT) $(SRAM_LIB)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  VIEWS=$(TOP_VIEWS) WRITE_LEF=$(if $(filter slow,$*),1,0) FLOW_SCAN_FREE=1 \
	  $(TOP_PNR) flow/rrc_top/slice_views.tcl > $(TOP_VIEWS)/views_$*.log 2>&1 \
	  || (tail -20 $(TOP_VIEWS)/views_$*.log; exit 1)

top_corner_slow = SS
top_corner_typical = TT
top_corner_fast = FF
$(TOP_VIEWS)/rrc_slice.lef: $(TOP_VIEWS)/rrc_slice_slow.lib

views-top: $(TOP_VIEWS)/rrc_slice.lef $(TOP_VIEWS)/rrc_slice_slow.lib $(TOP_VIEWS)/rrc_slice_typical.lib \
  $(TOP_VIEWS)/rrc_slice_fast.lib

# floorplan and placement
# The flow starts from the project's netlist. make -o keeps it from being made
# again by the flow's own synthesis, so a new netlist clears the earlier results.
TOP_FLOW = cd $(TOP_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(TOP_BUILD)/synth.v) SLICE_VIEWS=$(TOP_VIEWS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v $(TOP_SDC)
	rm -rf $(TOP_WORK)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_BUILD)/synth.v $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

floorplan-top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEW_FILES)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $(TOP_RESULTS)/2_floorplan.odb

# The flow does not see its hooks change, so their results go first.
TOP_HOOKS = flow/rrc_top/config.mk flow/rrc_top/outline.py \
  $(filter-out %report_timing.tcl %picture.tcl %slice_views.tcl,$(wildcard flow/rrc_top/*.tcl))
TOP_VIEW_FILES = $(TOP_VIEWS)/rrc_slice.lef $(TOP_VIEWS)/rrc_slice_slow.lib $(TOP_VIEWS)/rrc_slice_fast.lib
$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_HOOKS) $(TOP_VIEW_FILES)
	rm -f $(TOP_RESULTS)/2_* $(TOP_RESULTS)/3_*
	$(TOP_FLOW) $@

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
	$(PYTHON) flow/rrc_top/check_floorplan.py --def $< --config flow/rrc_top/config.mk \
	  --lef $(TOP_VIEWS)/rrc_slice.lef --chains $(TOP_BUILD)/scan_chains.json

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
