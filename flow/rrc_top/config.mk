FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = rrc_top
export DESIGN_NICKNAME = rrc_top
export PLATFORM = asap7

# synthesis
# The netlist comes from the project's own synthesis at the slow corner, with the
# slice as a black box.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rrc_top/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rrc_top.func.sdc
export FLOW_SCAN_FREE = 1

# slice views and corners
# The slice is a hardened block: its abstract and one timing view per corner.
# RVT cells are the first flavour, and the repair may take LVT ones on late paths.
export SLICE_VIEWS ?= $(PROJECT_DIR)/build/rrc_top/slice
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/rrc_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/rrc_slice_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rrc_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/rrc_slice_fast.lib

# floorplan
# The die follows from the slice outline and these sizes, which are derived in
# runs/top_place_01.rst. The south strip and the channel put both slice rows on
# the 8.64 um grid of rows and M6 tracks.
export SPINE_WIDTH = 21.60
export SLICE_CHANNEL = 6.48
export NORTH_STRIP = 6.48
export SOUTH_STRIP = 23.76
export CORE_MARGIN_X = 1.728
export CORE_MARGIN_Y = 2.16
OUTLINE = python3 $(FLOW_DIR)/outline.py $(SLICE_VIEWS)/rrc_slice.lef --spine $(SPINE_WIDTH) --channel $(SLICE_CHANNEL) \
  --north $(NORTH_STRIP) --south $(SOUTH_STRIP) --margin $(CORE_MARGIN_X) $(CORE_MARGIN_Y)
export DIE_AREA := $(shell $(OUTLINE) --print die)
export CORE_AREA := $(shell $(OUTLINE) --print core)
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl

# barred cells
# The platform bars every weak (xp) cell. The hold buffers HB1xp67 to HB4xp67
# are freed here: each input port needs some 60 ps of hold padding at the slow
# corner, and an HB4xp67 gives three times the delay of a BUFx2 in 1.4 times
# its area. The platform's own setting would replace this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp* HAxp* INVxp* MAJIxp* N*xp*_ASAP7* \
  O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/slices.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export M7_STRAP_PITCH = 10.8
export M7_STRAP_WIDTH = 0.544
# M8 at half the pitch of M9 carries the slices' current (65 mW each) from the
# M7 straps to the bumps' M9 straps: the drop at the slices fell from 7.4% to
# 6.3% on VDD and from 7.0% to 4.3% on VSS. Wider M7 straps took it further
# but quadrupled the overflow at global routing.
export M8_PITCH = 10.8
export MESH_PITCH = 21.6
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan
# Four chains of clk registers on ports 16 to 19 and one of cfg_clk registers on
# port 20. The synchronizer stages stay plain flops.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_DOMAINS = clk 4 16 cfg_clk 1 20
export SCAN_EXCLUDE = *sync_stage*
export SCAN_RECORD = $(RESULTS_DIR)/scan_chains.json

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl

# spare cells
# Clusters lie in the spine and the strips, none in the channels between the
# slices or beside them.
include $(PROJECT_DIR)/flow/spares.mk
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/spares.tcl
export SPARE_CLUSTERS = 28
export SPARE_REACH = 25
export SPARE_KEEP_OUT_MASTER = rrc_slice

# clock tree, routing and finishing
# Their settings stand in files of their own, so that a change there redoes only
# the stages that read them.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
