# testbench runs in Verilator and in Poppy

BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_PERIOD ?= 0.889
BENCH_THREADS ?= 4

BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_TB := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_FILES := $(BENCH_RTL) sim/asap7_cells.sv models/fakeram_256x64.sv $(BENCH_TB)
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_BINARY := $(BENCH_DIR)/verilator/Vrrc_tb

.PHONY: bench bench-build bench-poppy bench-four-state bench-cases bench-cases-check bench-clean

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) design.json
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module rrc_tb \
	  --Mdir $(BENCH_DIR)/verilator -o Vrrc_tb $(BENCH_FILES)

# one log a run, named after its plusargs
bench: $(BENCH_BINARY)
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    printf 'pass %-32s %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf 'FAIL %-32s %6d ms  %s\n' $$run $$milliseconds $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BENCH_DIR)/poppy/files.f: $(BENCH_FILES) design.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(BENCH_FILES) > $@

bench-poppy: $(BENCH_DIR)/poppy/files.f
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/poppy-$$(echo $$run | tr -d '+' | tr '=' '-').log; \
	  seed=$$(echo $$run | tr ',' '\n' | sed -n 's/^+seed=//p'); \
	  poppy sim -f $< --top rrc_tb --seed $${seed:-1} --threads $(BENCH_THREADS) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log; then \
	    printf 'pass %s\n' $$run; \
	  else \
	    printf 'FAIL %-32s %s\n' $$run $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# the four-state runs, for callers outside tools/
bench-four-state: bench-poppy

bench-cases:
	python3 model/gen_cases.py

bench-cases-check:
	python3 model/gen_cases.py --check

bench-clean:
	rm -rf $(BENCH_DIR)/verilator $(BENCH_DIR)/poppy $(BENCH_DIR)/logs
