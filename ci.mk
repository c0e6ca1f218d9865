# continuous integration, the README's test command
CI_OUT = $(abspath $(BUILD_DIR))/ci

.PHONY: ci ci-model ci-function ci-top-early

ci: ci-model ci-function ci-slice ci-top-early ci-four-state mutant-survivors

# the committed vectors equal what the reference model writes
ci-model:
	$(PYTHON) model/gen_cases.py --check

# lock, design description, testbench, coverage and mutants, on the RTL
ci-function:
	signoff run signoff/rrc_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/function

# the top's constraints on its synthesized netlist
ci-top-early: $(TOP_BUILD)/synth.v
	signoff run signoff/rrc_top.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/top_early

# the eleven runs with the RTL's assertions, the four-state runs and the reset
# check from X, on the RTL
.PHONY: ci-four-state mutant-survivors mutant-survivor-13 mutant-survivor-24

ci-four-state:
	$(MAKE) bench BENCH_DIR=$(CI_OUT)/bench BENCH_THREADS=$(THREADS)
	$(MAKE) bench-four-state BENCH_DIR=$(CI_OUT)/bench BENCH_THREADS=$(THREADS)
	$(MAKE) x-reset CHECKS_DIR=$(CI_OUT)/checks

# tests of the sign-off check's surviving mutants
# Each fault is patched into a copy of the RTL, the testbench and the make
# files. The test that catches it must fail there with its own message, since
# a failure for any other reason, such as a missing simulator or log, has not
# caught the fault.
MUTANT_DIR = $(CI_OUT)/mutants
MUTANT_PATCHES ?= tests/mutants
MUTANT_SOURCES = Makefile checks.mk hold.mk correlation.mk ci.mk release.mk design.json rtl tb sim models scripts tools tests/cases flow/spares.mk

mutant_copy = rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/source && \
  cp -r --parents $(MUTANT_SOURCES) $(MUTANT_DIR)/$(1)/source
mutant_patch = patch -p1 -d $(MUTANT_DIR)/$(1)/source --fuzz=0 --batch --forward < $(MUTANT_PATCHES)/$(1).patch \
  || { echo "FAIL $(1): $(MUTANT_PATCHES)/$(1).patch does not apply"; exit 1; }
mutant_fails = if $(MAKE) -C $(MUTANT_DIR)/$(1)/source $(2) > $(MUTANT_DIR)/$(1)/$(3).log 2>&1; then \
  echo "FAIL $(1): $(3) passed on the fault"; exit 1; fi
mutant_message = grep -rqF -- '$(3)' $(MUTANT_DIR)/$(1)/$(2) || { echo "FAIL $(1): no '$(3)' in $(2)"; exit 1; }

mutant-survivors: mutant-survivor-13 mutant-survivor-24

SURVIVOR_13_BENCH = bench-four-state BENCH_DIR=$(MUTANT_DIR)/survivor_13/bench BENCH_RUNS=+test=config_reset,+seed=5 \
  BENCH_THREADS=$(THREADS)
SURVIVOR_13_RESET = x-reset CHECKS_DIR=$(MUTANT_DIR)/survivor_13/checks

mutant-survivor-13:
	$(call mutant_copy,survivor_13)
	@$(call mutant_patch,survivor_13)
	@$(call mutant_fails,survivor_13,$(SURVIVOR_13_BENCH),bench)
	@$(call mutant_message,survivor_13,bench/logs,expected response 0$(comma) seen X)
	@$(call mutant_fails,survivor_13,$(SURVIVOR_13_RESET),x_reset)
	@$(call mutant_message,survivor_13,checks/x_rtl/sim.log,XCHECK FAIL)
	@echo "survivor 13: caught by the four-state run of test=config_reset and by the reset check from X"

SURVIVOR_24_BENCH = bench BENCH_DIR=$(MUTANT_DIR)/survivor_24/bench BENCH_RUNS=+test=commands BENCH_THREADS=$(THREADS)

mutant-survivor-24:
	$(call mutant_copy,survivor_24)
	@$(call mutant_patch,survivor_24)
	@$(call mutant_fails,survivor_24,$(SURVIVOR_24_BENCH),bench)
	@$(call mutant_message,survivor_24,bench/logs,Assertion failed in rrc_tb.dut.u_spine.g_latency_check[3])
	@echo "survivor 24: caught by the spine's latency assertion in test=commands"
