# trial routes of the top against its detailed routes and extraction
# Not a check. The trial routes are routed again on the last repair's database
# at SS, and every net's length by layer, its estimate and its extraction are
# compared by layer, for clock and signal nets apart. The layer values fitted
# to the extraction are written to layer_rc.tcl beside the report.
CORRELATION_DIR = $(MEASURE_DIR)/correlation
CORRELATION_SPEF ?= $(MEASURE_SPEF)

.PHONY: route-correlation
route-correlation: $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/6_final.odb $(CORRELATION_SPEF)
	rm -rf $(CORRELATION_DIR)
	mkdir -p $(CORRELATION_DIR)
	GRT_ODB=$(TOP_RESULTS)/5_1_grt.odb ROUTED_ODB=$(TOP_RESULTS)/6_final.odb SDC=$(abspath $(TOP_SDC)) \
	  LIBS="$(call measure_libs,slow)" PLATFORM_DIR=$(PLATFORM_DIR) ROUTE_LAYERS=$(abspath flow/rrc_top/route_layers.tcl) \
	  LAYER_RC=$(abspath flow/rrc_top/wire_rc.tcl) \
	  OUT=$(abspath $(CORRELATION_DIR)) $(CHECK_PNR) scripts/route_correlation.tcl \
	  > $(CORRELATION_DIR)/route_correlation.log 2>&1 || { tail -20 $(CORRELATION_DIR)/route_correlation.log; exit 1; }
	$(PYTHON) scripts/route_correlation.py --dir $(CORRELATION_DIR) --spef $(abspath $(CORRELATION_SPEF)) \
	  --rc-out $(CORRELATION_DIR)/layer_rc.tcl > $(CORRELATION_DIR)/correlation.txt 2>&1 \
	  || { cat $(CORRELATION_DIR)/correlation.txt; exit 1; }
	cat $(CORRELATION_DIR)/correlation.txt
