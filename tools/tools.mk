# tools
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Flops map only to cells with a scan twin of the same output polarity.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
SYNTH_EFFORT ?= high
SLICE_UNITS = rrc_lane_array rrc_lane rrc_bank_control rrc_capture rrc_disagreement

# synthesis of the slice
# The stamp holds a hash of the RTL, the constraints and these files, so that
# synthesis runs again on a change of content, not of dates.
$(SLICE_BUILD)/synth.v: $(SLICE_STAMPS)/synth
	rm -rf $(SLICE_BUILD)/synth
	mkdir -p $(SLICE_BUILD)/synth
	SYNTH_TOP=rrc_slice SYNTH_OUT=$(abspath $(SLICE_BUILD)/synth) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_FILES="$(SLICE_RTL)" SYNTH_UNITS="$(SLICE_UNITS)" SYNTH_SDC=$(SLICE_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) FLOW_SCAN_FREE=1 \
	  $(SYNTH_EXE) tools/synth.tcl > $(SLICE_BUILD)/synth/synth.log 2>&1
	cp $(SLICE_BUILD)/synth/rrc_slice.v $@

# equivalence of a flow netlist with the RTL
# The checker refuses links and inputs in its working folder, so it runs in the
# resolved build folder with its inputs one level down. Scan is held off, and the
# scan outputs are taken off both sides.
SLICE_EQUIV = $(SLICE_BUILD)/equivalence
equivalence-slice: $(SLICE_BUILD)/place_gp.v
	rm -rf $(SLICE_EQUIV)
	mkdir -p $(SLICE_EQUIV)/in
	$(SYNTH_EXE) ref --top rrc_slice $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(SLICE_EQUIV)/in/ref.v --findings $(SLICE_EQUIV)/findings.txt $(SLICE_RTL) > $(SLICE_EQUIV)/ref.log 2>&1
	$(PYTHON) tools/drop_port.py scan_out $(SLICE_BUILD)/place_gp.v $(SLICE_EQUIV)/in/net.v
	cp -r $(SLICE_BUILD)/synth/stages $(SLICE_EQUIV)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rrc_slice'" \
	  "verilog_design2_top: 'rrc_slice'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" > $(SLICE_EQUIV)/job.yaml
	cd -P $(SLICE_EQUIV) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status

.PHONY: equivalence-slice
