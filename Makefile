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
SLICE_LAYOUT_LEFS = $(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

comma := ,
space := $(subst ,, )

SLICE_RTL = rtl/rrc_pkg.sv rtl/rrc_clock_gate.sv rtl/rrc_sram.sv rtl/rrc_lane.sv rtl/rrc_lane_array.sv \
  rtl/rrc_bank_control.sv rtl/rrc_capture.sv rtl/rrc_disagreement.sv rtl/rrc_slice.sv
SLICE_SDC = constraints/rrc_slice.func.sdc
SLICE_BUILD = $(BUILD_DIR)/rrc_slice
SLICE_CONFIG = $(abspath flow/rrc_slice/config.mk)
SLICE_WORK = $(abspath $(SLICE_BUILD))/orfs
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/rrc_slice/base
SLICE_STAMPS = $(SLICE_BUILD)/stamps

# corner views of the slice's cells
slice_corner_libs = $(foreach group,AO_RVT_$(1)_nldm_211120.lib.gz INVBUF_RVT_$(1)_nldm_220122.lib.gz INVBUF_LVT_$(1)_nldm_220122.lib.gz \
  OA_RVT_$(1)_nldm_211120.lib.gz SEQ_RVT_$(1)_nldm_220123.lib SIMPLE_RVT_$(1)_nldm_211120.lib.gz,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
slice_corner_slow = SS
slice_corner_typical = TT
slice_corner_fast = FF

.PHONY: all synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice handoff-slice \
  ci-slice checks-slice early-slice check-floorplan-slice clock-latency-slice slvt-slice signoff-slice power-sources-slice \
  picture-slice picture-route-slice picture-sram-pad picture-spares clean-slice FORCE
all: place-slice

# content stamps
# A stage is redone when the content of its inputs or its settings changes, not
# their dates, which a checkout changes too. Each stamp holds a hash of both and
# is written again only when that hash changes. Files in the checkout are named
# relative to it, so that a build folder copied to another clone keeps its
# stamps. The build link is not resolved for this, or its files would fall
# outside the checkout.
# Stamp recipes start with +, so that make -n works the stamps out too and lists
# only the stages that would run. Note that make -n then writes a stamp whose
# inputs changed, as make would.
checkout_paths = $(patsubst $(CURDIR)/%,%,$(1))
content_stamp = mkdir -p $(@D) && { sha256sum $(call checkout_paths,$(1)) && echo '$(subst $(CURDIR)/,,$(2))'; } \
  | sha256sum > $@.new && if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

include $(wildcard tools/*.mk)
-include flow/rrc_top/rrc_top.mk
include checks.mk
include hold.mk
include correlation.mk
include ci.mk
include release.mk

# slice flow
# The flow starts from the project's netlist, and each stage is called by its
# do- target, which checks no dates. Every stage keeps its database, so a run
# starts again at the first stage whose stamp or input database changed.
SLICE_FLOW = cd $(SLICE_WORK) && $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) \
  WORK_HOME=$(SLICE_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_BUILD)/synth.v)
SLICE_PNR = $(PNR_EXE) -no_init -threads $(THREADS) -exit

# Each stage's output goes to a log of its own beside the flow's logs, and its
# tail is shown when the stage fails.
slice_flow = $(SLICE_FLOW) $(2) > $(abspath $(SLICE_BUILD))/flow_$(1).log 2>&1 || { tail -30 $(abspath $(SLICE_BUILD))/flow_$(1).log; exit 1; }

synth-slice: $(SLICE_BUILD)/synth.v

$(SLICE_STAMPS)/synth: FORCE
	+@$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl tools/tools.mk,$(SLOW_LIBS) $(SYNTH_EFFORT))

$(SLICE_STAMPS)/floorplan: FORCE
	+@$(call content_stamp,$(SLICE_SDC) flow/rrc_slice/config.mk flow/rrc_slice/pins.tcl flow/rrc_slice/macros.tcl \
	  flow/rrc_slice/tapcell.tcl flow/rrc_slice/pdn.tcl flow/rrc_slice/post_pdn.tcl flow/rrc_slice/m6_bands.tcl \
	  flow/rrc_slice/sram_pads.tcl flow/scripts/dont_use.tcl \
	  flow/scripts/scan_swap.tcl,$(PLATFORM_DIR))

$(SLICE_STAMPS)/place: FORCE
	+@$(call content_stamp,flow/scripts/scan_stitch.tcl flow/scripts/dont_use.tcl,)

$(SLICE_STAMPS)/spares: FORCE
	+@$(call content_stamp,flow/scripts/spares.tcl flow/spares.mk,)

$(SLICE_STAMPS)/cts: FORCE
	+@$(call content_stamp,flow/rrc_slice/cts.mk flow/rrc_slice/pre_cts.tcl flow/rrc_slice/post_cts.tcl,)

$(SLICE_STAMPS)/route: FORCE
	+@$(call content_stamp,flow/rrc_slice/route.mk,)

# The netlist is compared by content too, since synthesis can give the same
# netlist again.
$(SLICE_STAMPS)/netlist: $(SLICE_BUILD)/synth.v FORCE
	+@$(call content_stamp,$(SLICE_BUILD)/synth.v,)

# floorplan
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_STAMPS)/netlist $(SLICE_STAMPS)/floorplan
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_BUILD)/synth.v $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call slice_flow,floorplan,do-1_synth do-floorplan)

# placement
# Global placement ends with the scan chains stitched, and is what CI checks.
$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(call slice_flow,place_gp,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

# The spare clusters are placed at the start of the repair step, which saves
# their own database (3_3_place_spares.odb) before it repairs.
$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_STAMPS)/spares
	$(call slice_flow,place,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# A setup repair on ideal clocks, kept as the placed view. The clock tree starts
# from the placement before it.
$(SLICE_RESULTS)/3_6_place_repair_timing.odb: $(SLICE_RESULTS)/3_place.odb
	$(call slice_flow,place_repair,do-3_6_place_repair_timing)

# placed views for the checks, the picture and sign-off's early run
$(SLICE_BUILD)/place_gp.def $(SLICE_BUILD)/place_gp.v &: $(SLICE_RESULTS)/3_3_place_gp.odb
	DESIGN_ODB=$< OUT=$(abspath $(SLICE_BUILD))/place_gp $(SLICE_PNR) flow/scripts/export.tcl \
	  > $(SLICE_BUILD)/place_gp.export.log 2>&1

$(SLICE_BUILD)/placed.def $(SLICE_BUILD)/placed.v &: $(SLICE_RESULTS)/3_6_place_repair_timing.odb
	DESIGN_ODB=$< OUT=$(abspath $(SLICE_BUILD))/placed $(SLICE_PNR) flow/scripts/export.tcl \
	  > $(SLICE_BUILD)/placed.export.log 2>&1
	cp $(SLICE_RESULTS)/scan_chains.json $(SLICE_BUILD)/scan_chains.json

place-slice: $(SLICE_BUILD)/placed.def
	DESIGN_ODB=$(SLICE_RESULTS)/3_6_place_repair_timing.odb SDC=$(abspath $(SLICE_SDC)) \
	  LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  REPORT=$(abspath $(SLICE_BUILD))/placed.timing.rpt $(SLICE_PNR) flow/scripts/report_timing.tcl \
	  > $(SLICE_BUILD)/placed.timing.log 2>&1
	tail -4 $(SLICE_BUILD)/placed.timing.rpt

# clock tree, with setup and hold repair at both corners
cts-slice: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(call slice_flow,cts,do-cts CLOCK_TREE_STAGE=1)
	@grep -A1 "^worst slack" $(abspath $(SLICE_BUILD))/flow_cts.log | tail -4

# global route, with repair on its parasitics
# The congestion report and the slack decide whether detailed routing is worth
# its time.
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route
	$(call slice_flow,grt,do-5_1_grt)
	@grep "GRT-9038\|GRT-0018\|FLW-0009" $(abspath $(SLICE_BUILD))/flow_grt.log | tail -3

# detailed route and fill cells
# Detailed routing starts only from a global route without overflow and with
# setup nearly met (SLICE_GRT_SLACK_FLOOR, in ps), and its database is refused
# when violations remain.
SLICE_GRT_SLACK_FLOOR ?= -20
$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	@log=$(abspath $(SLICE_BUILD))/flow_grt.log; \
	  overflow=$$(grep -A12 "Final congestion report" $$log | awk '$$1 == "Total" { print $$NF }'); \
	  slack=$$(sed -n 's/.*FLW-0009\] Clock clk slack //p' $$log | tail -1); \
	  echo "global route: overflow $$overflow, setup slack $$slack ps"; \
	  if [ "$$overflow" != 0 ] || awk "BEGIN { exit !($$slack < $(SLICE_GRT_SLACK_FLOOR)) }"; then \
	    echo "no detailed route: see the congestion report and the paths in $$log"; exit 1; \
	  fi
	$(call slice_flow,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@violations=$$(sed -n 's/.*DRT-0199\] *Number of violations = \([0-9]*\).*/\1/p' $(abspath $(SLICE_BUILD))/flow_route.log | tail -1); \
	  echo "detailed route: $$violations violations"; \
	  [ "$$violations" = 0 ] || { rm -f $@; exit 1; }

# final database, parasitics and GDS
$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(call slice_flow,final,do-finish do-gds)

# sign-off's views: the final DEF and GDS beside the synthesized netlist
$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.spef &: \
  $(SLICE_RESULTS)/6_final.odb
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/final.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_BUILD)/final.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds
	cp $(SLICE_RESULTS)/6_final.spef $(SLICE_BUILD)/final.spef

# routed timing, each corner in a session of its own
# The reports are made again only when the routed slice or their script or
# constraints are newer.
slice_routed_report = $(SLICE_BUILD)/routed_$(1).rpt
SLICE_ROUTED_REPORTS = $(foreach corner,slow fast,$(call slice_routed_report,$(corner)))
$(SLICE_ROUTED_REPORTS) &: $(SLICE_BUILD)/final.def $(SLICE_SDC) flow/rrc_slice/report_routed.tcl
	$(foreach corner,slow fast,DESIGN_ODB=$(SLICE_RESULTS)/6_final.odb SPEF=$(SLICE_RESULTS)/6_final.spef \
	  SDC=$(abspath $(SLICE_SDC)) LIBS="$(call slice_corner_libs,$(slice_corner_$(corner)))" CORNER_NAME=$(corner) \
	  REPORT=$(abspath $(call slice_routed_report,$(corner))) $(SLICE_PNR) flow/rrc_slice/report_routed.tcl \
	  > $(SLICE_BUILD)/routed_$(corner).log 2>&1 || { tail -20 $(SLICE_BUILD)/routed_$(corner).log; exit 1; };)

route-slice: $(SLICE_ROUTED_REPORTS)
	$(foreach corner,slow fast,tail -6 $(call slice_routed_report,$(corner));)

# hand-off views
# One timing view per corner, each written in a session of its own from the
# constraints without their driving cells, so that no view carries the slow
# corner's delays or the port's driver. The views are timed on the parasitics
# that sign-off extracts, not on the router's own. The abstract keeps the M6
# bands open.
SLICE_VIEWS = $(SLICE_BUILD)/views
SLICE_HANDOFF = $(SLICE_BUILD)/rrc_slice.lef $(foreach corner,slow typical fast,$(SLICE_BUILD)/rrc_slice_$(corner).lib) \
  $(SLICE_BUILD)/clock_insertion.txt \
  $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.spef $(SLICE_VIEWS)/rrc_slice.sdc

handoff-slice: $(SLICE_HANDOFF)

# The clock port's load stands for the top's wire and goes too, or the views
# would add it to the slice's clock pin.
SLICE_VIEWS_DROP = -e set_driving_cell -e "set_load .* clk"

# The top's M7 supply straps cross the slice at these distances from its left
# edge (um), in every placement. The abstract's supply pins are cut there, and
# the slice's own drop analysis is fed there (scripts/power_sources.py).
SLICE_FEED_PITCH = 10.8
SLICE_FEED_VDD = 4.536
SLICE_FEED_VSS = 9.936
SLICE_FEED = FEED_PITCH=$(SLICE_FEED_PITCH) FEED_VDD=$(SLICE_FEED_VDD) FEED_VSS=$(SLICE_FEED_VSS)

$(SLICE_STAMPS)/views: FORCE
	+@$(call content_stamp,$(SLICE_SDC) flow/rrc_slice/views.tcl flow/scripts/extract.tcl flow/rrc_slice/abstract.tcl,$(SLICE_VIEWS_DROP) $(SLICE_FEED))

$(SLICE_VIEWS)/rrc_slice.sdc: $(SLICE_STAMPS)/views
	mkdir -p $(SLICE_VIEWS)
	grep -v $(SLICE_VIEWS_DROP) $(SLICE_SDC) > $@

# The router cannot write a database that OpenROAD reads, so the extraction
# starts from the DEF.
$(SLICE_VIEWS)/rrc_slice.spef: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views
	mkdir -p $(SLICE_VIEWS)
	DEF=$(SLICE_RESULTS)/6_final.def LEFS="$(SLICE_LAYOUT_LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) OUT=$(abspath $@) \
	  openroad -no_init -exit flow/scripts/extract.tcl > $(SLICE_VIEWS)/extract.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/extract.log; exit 1; }

$(SLICE_BUILD)/rrc_slice_%.lib: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/rrc_slice.sdc $(SLICE_VIEWS)/rrc_slice.spef
	DESIGN_ODB=$(SLICE_RESULTS)/6_final.odb SPEF=$(abspath $(SLICE_VIEWS))/rrc_slice.spef SDC=$(abspath $(SLICE_VIEWS))/rrc_slice.sdc \
	  LIBS="$(call slice_corner_libs,$(slice_corner_$*))" CORNER_NAME=$* OUT=$(abspath $@) FLOW_SCAN_FREE=1 \
	  $(SLICE_PNR) flow/rrc_slice/views.tcl > $(SLICE_VIEWS)/$*.log 2>&1 || { tail -20 $(SLICE_VIEWS)/$*.log; exit 1; }

# clock insertion delay from the pin to the registers, for the top's balance
# Measured at SS and FF, each in a session of its own, at two pin slews that
# bracket what the top's tree gives the pin.
SLICE_CLOCK_SLEWS = 20 40
$(SLICE_STAMPS)/clock: FORCE
	+@$(call content_stamp,flow/rrc_slice/clock_insertion.tcl,$(SLICE_CLOCK_SLEWS))

$(SLICE_BUILD)/clock_insertion.txt: $(SLICE_RESULTS)/6_final.odb $(SLICE_VIEWS)/rrc_slice.sdc $(SLICE_VIEWS)/rrc_slice.spef \
  $(SLICE_STAMPS)/clock
	echo "# corner, pin slew, mean, earliest and latest register arrival (ps), registers" > $@.new
	$(foreach corner,slow fast,DESIGN_ODB=$(SLICE_RESULTS)/6_final.odb SPEF=$(abspath $(SLICE_VIEWS))/rrc_slice.spef \
	  SDC=$(abspath $(SLICE_VIEWS))/rrc_slice.sdc LIBS="$(call slice_corner_libs,$(slice_corner_$(corner)))" \
	  CORNER_NAME=$(corner) PIN_SLEWS="$(SLICE_CLOCK_SLEWS)" OUT=$(abspath $(SLICE_VIEWS))/insertion_$(corner).txt \
	  $(SLICE_PNR) flow/rrc_slice/clock_insertion.tcl > $(SLICE_VIEWS)/insertion_$(corner).log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/insertion_$(corner).log; exit 1; }; cat $(SLICE_VIEWS)/insertion_$(corner).txt >> $@.new;)
	mv $@.new $@
	cat $@

$(SLICE_BUILD)/rrc_slice.lef: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/views
	mkdir -p $(SLICE_VIEWS)
	DESIGN_ODB=$(SLICE_RESULTS)/6_final.odb OUT=$(abspath $@) $(SLICE_FEED) \
	  $(SLICE_PNR) flow/rrc_slice/abstract.tcl > $(SLICE_VIEWS)/abstract.log 2>&1 \
	  || { tail -20 $(SLICE_VIEWS)/abstract.log; exit 1; }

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
	signoff run signoff/rrc_slice.toml --early $< --out $(abspath $(SLICE_BUILD))/early > $(SLICE_BUILD)/early.log 2>&1 || (tail -30 $(SLICE_BUILD)/early.log; exit 1)
	tail -3 $(SLICE_BUILD)/early.log

check-floorplan-slice: $(SLICE_BUILD)/place_gp.def
	$(PYTHON) scripts/check_floorplan.py --def $(SLICE_BUILD)/place_gp.def --synth $(SLICE_BUILD)/synth.v \
	  --config flow/rrc_slice/config.mk --chains $(SLICE_RESULTS)/scan_chains.json \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# own checks of the routed slice
# The clock insertion delay is taken from the slice's clock pin to every
# register and macro clock pin, at each corner in a session of its own.
SLICE_LATENCY_LIMIT ?= 350
SLICE_SLVT_LIMIT ?= 35
slice_latency_log = $(SLICE_BUILD)/latency_$(1).log
clock-latency-slice: $(SLICE_BUILD)/final.def
	$(foreach corner,slow typical fast,DEF=$(abspath $<) LEFS="$(SLICE_LAYOUT_LEFS)" SDC=$(abspath $(SLICE_SDC)) \
	  LIBS="$(call slice_corner_libs,$(slice_corner_$(corner)))" SPEF=$(abspath $(SLICE_BUILD))/final.spef \
	  CORNER_NAME=$(corner) LIMIT=$(SLICE_LATENCY_LIMIT) openroad -no_init -exit scripts/check_clock_latency.tcl \
	  > $(call slice_latency_log,$(corner)) 2>&1; status=$$?; grep "^insertion\|^FAIL" $(call slice_latency_log,$(corner)); \
	  [ $$status -eq 0 ] || exit 1;)

# the feed points of signoff/rrc_slice.toml's [power] table
power-sources-slice: $(SLICE_BUILD)/final.def
	@$(PYTHON) scripts/power_sources.py --def $< --pitch $(SLICE_FEED_PITCH) \
	  --feed VDD=$(SLICE_FEED_VDD) --feed VSS=$(SLICE_FEED_VSS)

slvt-slice: $(SLICE_BUILD)/final.def
	$(PYTHON) scripts/check_vt_share.py --def $(SLICE_BUILD)/final.def --flavour SL --max $(SLICE_SLVT_LIMIT)

# sign-off of the routed slice, every check
# Its reports go to build/signoff/rrc_slice, where the top's level check looks,
# only when the slice is built in build/ itself.
signoff-slice: $(SLICE_BUILD)/final.def
	signoff run signoff/rrc_slice.toml -D build=$(BUILD_DIR) -j $(THREADS) \
	  $(if $(filter build,$(BUILD_DIR)),,--out $(abspath $(SLICE_BUILD))/signoff) > $(SLICE_BUILD)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(SLICE_BUILD)/signoff.log; exit $$status

# spare clusters over the routed logic of each level
picture-spares: $(SLICE_BUILD)/final.def $(TOP_BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON) scripts/spare_picture.py --def $(SLICE_BUILD)/final.def $(addprefix --lef ,$(wordlist 2,4,$(SLICE_LAYOUT_LEFS))) \
	  --png doc/images/rrc_slice_spares.png
	$(PYTHON) scripts/spare_picture.py --def $(TOP_BUILD)/final.def $(addprefix --lef ,$(wordlist 2,3,$(LEFS))) \
	  --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(TOP_BUILD)/slice/rrc_slice.lef \
	  --png doc/images/rrc_top_spares.png --width 500

picture-slice: $(SLICE_BUILD)/placed.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PNG=$(abspath doc/images/rrc_slice_place.png) \
	  LEFS="$(SLICE_LAYOUT_LEFS)" \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

picture-route-slice: $(SLICE_BUILD)/final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(abspath $<) PNG=$(abspath doc/images/rrc_slice_route.png) \
	  LEFS="$(SLICE_LAYOUT_LEFS)" WIRES=1 WIDTH=300 \
	  openroad -no_init -exit flow/scripts/picture.tcl > $(SLICE_BUILD)/picture_route.log 2>&1

# a close view of one strap landing on an SRAM supply pin, with the pin drawn from the SRAM's LEF
picture-sram-pad: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.def
	mkdir -p doc/images
	$(PYTHON) scripts/pad_picture.py --gds $(SLICE_BUILD)/final.gds --def $(SLICE_BUILD)/final.def \
	  --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef --png doc/images/rrc_slice_sram_pad.png

clean-slice:
	rm -rf $(SLICE_BUILD)
