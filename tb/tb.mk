# ------------------------------------------------------------------------------
# tb.mk    Testbench builds and runs in both simulators
# ------------------------------------------------------------------------------

TB_ROOT := $(patsubst %/tb/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

ifndef run_sim
include $(TB_ROOT)/tools/tools.mk
endif

PYTHON     ?= python3
THREADS    ?= 4
FLOW_HOME  ?= /opt/orfs/flow
BENCH_DIR  ?= $(TB_ROOT)/build/bench
BENCH_TOP  := nilgai_rf_tb
BENCH_SEED ?= 1

# Kit cells behind the clock wrappers
CELL_MODELS := $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
               asap7sc7p5t_AO_RVT_TT_201020.v \
               asap7sc7p5t_INVBUF_RVT_TT_201020.v \
               asap7sc7p5t_SEQ_RVT_TT_220101.v)

# Runs and sources come from design.json, so the sign-off bench and these
# targets always agree. A run's plusargs are joined by commas in make.
BENCH_RUNS := $(shell cd $(TB_ROOT) && $(PYTHON) -c "import json; \
  print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")

VERILATOR       ?= verilator
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --build-jobs $(THREADS)

.PHONY: bench bench-verilator bench-simulator bench-banks

bench: bench-verilator bench-simulator

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

$(BENCH_DIR)/files.f: $(TB_ROOT)/design.json $(wildcard $(TB_ROOT)/rtl/*/*.sv $(TB_ROOT)/tb/*.sv)
	mkdir -p $(BENCH_DIR)
	cd $(TB_ROOT) && $(PYTHON) -c "import glob, json; d = json.load(open('design.json')); \
	  files = [f for p in d['files'] for f in sorted(glob.glob(p))]; \
	  files += [m['model'] for m in d['macros'] if m['model']]; \
	  files += '$(CELL_MODELS)'.split(); \
	  files += [f for p in d['bench']['files'] for f in sorted(glob.glob(p))]; \
	  print('\n'.join(files))" > $@

# ------------------------------------------------------------------------------
# Verilator, as sign-off runs the bench
# ------------------------------------------------------------------------------

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_DIR)/files.f
	cd $(TB_ROOT) && $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_DIR)/verilator -f $(BENCH_DIR)/files.f > $(BENCH_DIR)/verilator.log 2>&1 \
	  || { tail -20 $(BENCH_DIR)/verilator.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@cd $(TB_ROOT) && status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/verilator/$$(echo $$run | tr -d '+').log; \
	  $(BENCH_DIR)/verilator/V$(BENCH_TOP) $$(echo $$run | tr ',' ' ') +period_ns=0.943 > $$log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "verilator $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Four-state simulator
# ------------------------------------------------------------------------------

bench-simulator: $(BENCH_DIR)/files.f
	@cd $(TB_ROOT) && mkdir -p $(BENCH_DIR)/sim && status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$(echo $$run | tr -d '+').log; \
	  $(call run_sim,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_SEED)) $$(echo $$run | tr ',' ' ') \
	    +period_ns=0.943 > $$log 2>&1; \
	  result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  echo "simulator $$run: $${result:-no verdict}"; \
	  [ "$$result" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Short runs at the smallest and largest bank counts
# ------------------------------------------------------------------------------

# The slices take their bank count from their own default, which the top
# may not override, so each count builds from a copy of the RTL whose
# defaults are rewritten. The build fails when no default was changed.
BANK_COUNTS := 6 10
BANK_RUNS   := test=workload test=conflicts test=realloc test=refused

bench-banks: $(BENCH_DIR)/files.f
	@cd $(TB_ROOT) && status=0; \
	for banks in $(BANK_COUNTS); do \
	  dir=$(BENCH_DIR)/banks$$banks; \
	  rm -rf $$dir/rtl && mkdir -p $$dir && cp -r rtl $$dir/rtl; \
	  sed -i -E "s/(parameter int NUM_BANKS *= *)[0-9]+/\1$$banks/" $$(find $$dir/rtl -name '*.sv'); \
	  changed=$$(grep -rlE "parameter int NUM_BANKS *= *$$banks\b" $$dir/rtl | wc -l); \
	  [ $$changed -ge 2 ] || { echo "banks $$banks: no NUM_BANKS default found"; exit 1; }; \
	  sed "s|^rtl/|$$dir/rtl/|" $(BENCH_DIR)/files.f > $$dir.f; \
	  $(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) \
	    -Mdir $$dir/obj -f $$dir.f > $$dir.log 2>&1 || { tail -20 $$dir.log; exit 1; }; \
	  for run in $(BANK_RUNS); do \
	    log=$$dir/$$(echo $$run | tr -d '+').log; \
	    $$dir/obj/V$(BENCH_TOP) +$$run +banks=$$banks +period_ns=0.943 > $$log 2>&1; \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    echo "banks $$banks $$run: $${result:-no verdict}"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	  done; \
	done; exit $$status
