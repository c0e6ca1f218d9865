# global route
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 0

# finishing
# The slice's own GDS is merged in. Its SRAMs have no layout of their own.
export ADDITIONAL_GDS = $(SLICE_VIEWS)/rrc_slice.gds
export GDS_ALLOW_EMPTY = fakeram.*
