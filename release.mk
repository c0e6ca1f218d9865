# every level from a clean checkout to GDS, sign-off of each, the own checks, and the hand-off views
HANDOFF = $(BUILD_DIR)/handoff

.PHONY: signoff handoff

# The slice goes first, since the top reads its views and its sign-off report.
signoff:
	$(MAKE) signoff-slice clock-latency-slice slvt-slice
	$(MAKE) signoff-top
	$(MAKE) own-checks SCAN_SLICE_NETLIST=$(SLICE_BUILD)/final.v SCAN_SLICE_CHAINS=$(SLICE_RESULTS)/scan_chains.json \
	  SCAN_TOP_NETLIST=$(TOP_BUILD)/final.v SCAN_TOP_CHAINS=$(TOP_RESULTS)/scan_chains.json \
	  TOP_FLOORPLAN_DEF=$(TOP_BUILD)/final.def TOP_FLOORPLAN_CHAINS=$(TOP_RESULTS)/scan_chains.json

handoff: handoff-slice route-top handoff-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/rrc_slice $(HANDOFF)/rrc_top
	cp $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.spef \
	  $(SLICE_BUILD)/rrc_slice.lef $(SLICE_BUILD)/rrc_slice_slow.lib $(SLICE_BUILD)/rrc_slice_typical.lib \
	  $(SLICE_BUILD)/rrc_slice_fast.lib $(HANDOFF)/rrc_slice/
	cp constraints/rrc_slice.func.sdc constraints/rrc_slice.shift.sdc $(HANDOFF)/rrc_slice/
	$(PYTHON) scripts/pin_order.py $(SLICE_BUILD)/rrc_slice.lef rrc_slice > $(HANDOFF)/rrc_slice/pin_order.txt
	cp $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.def $(TOP_HANDOFF) $(HANDOFF)/rrc_top/
	cp constraints/rrc_top.func.sdc constraints/rrc_top.shift.sdc $(HANDOFF)/rrc_top/
	cp $(TOP_SIGNOFF_OUT)/parasitics/*.spef $(HANDOFF)/rrc_top/
	cp -r $(FLAT_DIR) $(HANDOFF)/flat_timing
	ls -R $(HANDOFF)
