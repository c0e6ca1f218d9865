FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = rrc_slice
export DESIGN_NICKNAME = rrc_slice
export PLATFORM = asap7

# synthesis
# The netlist comes from the project's own synthesis step, at the slow corner.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rrc_slice/synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/rrc_slice.func.sdc
export FLOW_SCAN_FREE = 1

# libraries and corners
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz

# LVT buffers for the clock tree
# The top builds its tree from LVT buffers, so the slice does too, and the
# arrivals of both levels then scale more alike from SS to FF. The logic stays
# RVT: LVT cells are barred in every stage but the clock tree's, whose make call
# sets CLOCK_TREE_STAGE, and post_cts.tcl bars them again before its repair.
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
export FILL_CELLS = $(foreach vt,R L,$(addsuffix $(vt),$(FILL_CELLS_T)))
export LOGIC_DONT_USE = *_ASAP7_75t_L
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(if $(CLOCK_TREE_STAGE),,$(LOGIC_DONT_USE))

# floorplan
# Core 105.408 x 172.8 um for 52% of 1,086 um2 of cells and 8,427 um2 of
# macros. The die edges lie on a 0.864 um grid in x and a 2.16 um grid in y, so
# that a mirrored copy keeps its pins and straps on the top's tracks.
export DIE_AREA = 0 0 107.136 174.960
export CORE_AREA = 0.864 1.080 106.272 173.880
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_COLUMN_CHANNEL = 4.88
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/post_pdn.tcl
# 17.28 um is 270 M6 tracks and 64 rows, and the core holds ten periods; the
# first 90 tracks of each stay free
export M6_BAND_PERIOD = 17.28
export M6_BAND_FREE = 5.76
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# scan
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_DOMAINS = clk 4 0
export SCAN_RECORD = $(RESULTS_DIR)/scan_chains.json

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/dont_use.tcl

# spare cells
# A reach of 28 um at global placement leaves room for the cells that the
# clock tree and the repairs add later.
include $(PROJECT_DIR)/flow/spares.mk
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/spares.tcl
export SPARE_CLUSTERS = 12
export SPARE_REACH = 28

# clock tree, routing and finishing
# Their settings stand in files of their own, so that a change there redoes only
# the stages that read them.
include $(FLOW_DIR)/cts.mk
include $(FLOW_DIR)/route.mk
