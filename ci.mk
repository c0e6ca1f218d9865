# continuous integration, the README's test command
CI_OUT = $(abspath $(BUILD_DIR))/ci

.PHONY: ci ci-model ci-function ci-top-early

ci: ci-model ci-function ci-slice ci-top-early

# the committed vectors equal what the reference model writes
ci-model:
	$(PYTHON) model/gen_cases.py --check

# lock, design description, testbench, coverage and mutants, on the RTL
ci-function:
	signoff run signoff/rrc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

# the top's constraints on its synthesized netlist
ci-top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/rrc_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top_early
