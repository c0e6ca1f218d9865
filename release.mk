# every level from a clean checkout to GDS, sign-off of each, the own checks, and the hand-off views
HANDOFF = $(BUILD_DIR)/handoff

.PHONY: signoff handoff

# The slice goes first, since the top reads its views and its sign-off report.
signoff:
	$(MAKE) signoff-slice clock-latency-slice slvt-slice
	$(MAKE) signoff-top
	$(MAKE) own-checks SCAN_SLICE_NETLIST=$(SLICE_BUILD)/final.v SCAN_SLICE_CHAINS=$(SLICE_RESULTS)/scan_chains.json \
	  SCAN_TOP_NETLIST=$(TOP_BUILD)/final.v SCAN_TOP_CHAINS=$(TOP_ORDERED_CHAINS) \
	  TOP_FLOORPLAN_DEF=$(TOP_BUILD)/final.def TOP_FLOORPLAN_CHAINS=$(TOP_ORDERED_CHAINS)

# The top's extraction and the flat timing reports come from make signoff, so
# the hand-off is gathered after it.
HANDOFF_RUN ?= handoff
handoff: handoff-slice route-top handoff-top $(SLICE_BUILD)/spares.csv $(TOP_BUILD)/spares.csv
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rrc_slice
	$(PYTHON) scripts/pin_order.py $(SLICE_BUILD)/rrc_slice.lef rrc_slice > $(HANDOFF)/rrc_slice/pin_order.txt
	$(PYTHON) scripts/handoff_manifest.py --list scripts/handoff.list --out $(HANDOFF) --run $(HANDOFF_RUN) \
	  --folder slice=$(SLICE_BUILD) --folder top=$(TOP_BUILD) --folder slice_signoff=$(SLICE_SIGNOFF_OUT) \
	  --folder top_signoff=$(TOP_SIGNOFF_OUT) --folder flat=$(FLAT_DIR) \
	  --report $(SLICE_SIGNOFF_OUT)/report.json --report $(TOP_SIGNOFF_OUT)/report.json
