BUILD_DIR ?= build
THREADS ?= 4
PYTHON ?= python3
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# slow corner views and the layout views
SLOW_LIBS = $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
  SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

comma := ,
space := $(subst ,, )

SLICE_RTL = rtl/rrc_pkg.sv rtl/rrc_clock_gate.sv rtl/rrc_sram.sv rtl/rrc_lane.sv rtl/rrc_lane_array.sv \
  rtl/rrc_bank_control.sv rtl/rrc_capture.sv rtl/rrc_disagreement.sv rtl/rrc_slice.sv
SLICE_SDC = constraints/rrc_slice.func.sdc
SLICE_BUILD = $(BUILD_DIR)/rrc_slice
SLICE_CONFIG = $(abspath flow/rrc_slice/config.mk)
SLICE_WORK = $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rrc_slice/base

.PHONY: all synth-slice floorplan-slice place-slice ci-slice checks-slice early-slice \
  check-floorplan-slice picture-slice clean-slice
all: place-slice

include $(wildcard tools/*.mk)
-include flow/rrc_top/rrc_top.mk

# slice flow
# The flow starts from the project's netlist. make -o keeps it from being made
# again by the flow's own synthesis, so a new netlist, new constraints or new
# flow scripts clear the earlier results.
SLICE_FLOW = cd $(SLICE_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_BUILD)/synth.v) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
SLICE_PNR = $(PNR_EXE) -no_init -threads $(THREADS) -exit

synth-slice: $(SLICE_BUILD)/synth.v

SLICE_HOOKS = $(wildcard flow/rrc_slice/*) flow/scripts/dont_use.tcl flow/scripts/scan_swap.tcl flow/scripts/scan_stitch.tcl

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth.v $(SLICE_SDC) $(SLICE_HOOKS)
	rm -rf $(SLICE_WORK)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/synth.v $@
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

# Each call's output goes to a log beside the flow's own, and its tail is shown
# when it fails.
slice_flow = $(SLICE_FLOW) $(1) > $(SLICE_BUILD)/flow.log 2>&1 || { tail -30 $(SLICE_BUILD)/flow.log; exit 1; }

floorplan-slice: $(SLICE_RESULTS)/1_2_yosys.v
	$(call slice_flow,$(SLICE_RESULTS)/2_floorplan.odb)

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/1_2_yosys.v
	$(call slice_flow,$@)

$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(call slice_flow,$(SLICE_RESULTS)/3_place.odb)
	$(call slice_flow,$@)

# placed views for the checks, the picture and sign-off's early run
$(SLICE_BUILD)/place_gp.def $(SLICE_BUILD)/place_gp.v: $(SLICE_RESULTS)/3_3_place_gp.odb
	DESIGN_ODB=$< OUT=$(abspath $(SLICE_BUILD))/place_gp $(SLICE_PNR) flow/scripts/export.tcl \
	  > $(SLICE_BUILD)/place_gp.export.log 2>&1

$(SLICE_BUILD)/placed.def $(SLICE_BUILD)/placed.v: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	DESIGN_ODB=$< OUT=$(abspath $(SLICE_BUILD))/placed $(SLICE_PNR) flow/scripts/export.tcl \
	  > $(SLICE_BUILD)/placed.export.log 2>&1
	cp $(SLICE_RESULTS)/scan_chains.json $(SLICE_BUILD)/scan_chains.json

place-slice: $(SLICE_BUILD)/placed.def
	DESIGN_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb SDC=$(abspath $(SLICE_SDC)) \
	  LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(abspath $(SLICE_BUILD))/placed.timing.rpt $(SLICE_PNR) flow/scripts/report_timing.tcl \
	  > $(SLICE_BUILD)/placed.timing.log 2>&1
	tail -4 $(SLICE_BUILD)/placed.timing.rpt

# CI: synthesis and global placement, then the checks of that database
ci-slice: checks-slice check-floorplan-slice equivalence-slice early-slice

checks-slice: $(SLICE_RESULTS)/3_3_place_gp.odb
	for mode in func shift; do \
	  DESIGN_ODB=$< LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(abspath constraints)/rrc_slice.$$mode.sdc \
	  REPORT=$(abspath $(SLICE_BUILD))/checks.$$mode $(SLICE_PNR) flow/scripts/checks.tcl \
	    > $(SLICE_BUILD)/checks.$$mode.log 2>&1 || { grep FAIL $(SLICE_BUILD)/checks.$$mode.log | head -20; exit 1; }; \
	  tail -1 $(SLICE_BUILD)/checks.$$mode.log; \
	done

early-slice: $(SLICE_BUILD)/place_gp.def
	signoff run signoff/rrc_slice.toml --early $< > $(SLICE_BUILD)/early.log 2>&1 || (tail -30 $(SLICE_BUILD)/early.log; exit 1)
	tail -3 $(SLICE_BUILD)/early.log

check-floorplan-slice: $(SLICE_BUILD)/place_gp.def
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_BUILD)/place_gp.def --synth $(SLICE_BUILD)/synth.v \
	  --config flow/rrc_slice/config.mk --chains $(SLICE_RESULTS)/scan_chains.json \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

picture-slice: $(SLICE_BUILD)/placed.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PNG=$(abspath doc/images/rrc_slice_place.png) \
	  LEFS="$(LEFS)" \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

clean-slice:
	rm -rf $(SLICE_BUILD)
