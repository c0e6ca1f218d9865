# tools of the top's flow
ifndef TOP_TOOLS
TOP_TOOLS := 1

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck

# Flops map only to cells with a scan twin of the same output polarity.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
TOP_SYNTH_EFFORT ?= high

# The layout tool's own settings, which the top's first hook sources.
TOP_TOOL_SETTINGS = $(abspath tools/top_pnr.tcl)

# synthesis of the top
define top-synthesize
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_OUT=$(abspath $(TOP_BUILD)/synth) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_LEFS="$(TOP_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) FLOW_SCAN_FREE=1 \
	  $(SYNTH_EXE) tools/synth_top.tcl > $(TOP_BUILD)/synth/synth.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/synth/synth.log; exit 1)
	cp $(TOP_BUILD)/synth/rrc_top.v $@
endef

# equivalence of a flow netlist of the top with the RTL
# The slices stay black boxes on both sides. The checker refuses links and inputs
# in its working folder, so it runs in the resolved build folder with its inputs
# one level down. Scan is held off and the scan outputs are taken off both sides;
# the two clocks are related, so the crossing rule is off.
define top-equivalence
	rm -rf $(TOP_EQUIV)
	mkdir -p $(TOP_EQUIV)/in
	$(SYNTH_EXE) ref --top rrc_top --blackbox rrc_slice $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(TOP_EQUIV)/in/ref.v --findings $(TOP_EQUIV)/findings.txt $(TOP_RTL) \
	  > $(TOP_EQUIV)/ref.log 2>&1
	$(PYTHON) tools/drop_port.py scan_out $< $(TOP_EQUIV)/in/net.v
	cp -r $(TOP_BUILD)/synth/stages $(TOP_EQUIV)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rrc_top'" \
	  "verilog_design2_top: 'rrc_top'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOP_LAYOUT_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $(TOP_EQUIV)/job.yaml
	cd $(TOP_EQUIV) && $(EQUIV_EXE) --config job.yaml > equivalence.log 2>&1; \
	  status=$$?; tail -5 equivalence.log; exit $$status
endef

endif
