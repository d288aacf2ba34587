# ------------------------------------------------------------------------------
# tools.mk    How synthesis, layout, simulation and equivalence run
# ------------------------------------------------------------------------------

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

THREADS ?= 4
PYTHON  ?= python3

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# ------------------------------------------------------------------------------
# Synthesis: the SYNTH_* variables of the environment name the design
# ------------------------------------------------------------------------------

RUN_SYNTH = SYNTH_THREADS=$(THREADS) $(SYNTH) $(TOOLS_DIR)/synth.tcl

# $(call check_synth,log): fails on constraint lines that synthesis skipped
check_synth = $(TOOLS_DIR)/synth_log_check.sh $(1)

# ------------------------------------------------------------------------------
# Layout: $(call run_pnr,script,log), $(call run_pnr_threads,script,log,threads)
# ------------------------------------------------------------------------------

run_pnr = $(call run_pnr_threads,$(1),$(2),$(THREADS))
run_pnr_threads = $(PNR) -no_init -no_splash -exit -threads $(3) -log $(2) $(1) > /dev/null \
                  && $(TOOLS_DIR)/log_check.sh $(2)

# ------------------------------------------------------------------------------
# Simulation: $(call run_sim,file list,top,seed)
# ------------------------------------------------------------------------------

run_sim = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# ------------------------------------------------------------------------------
# Equivalence: EQUIV_* variables of the environment name the two designs
# ------------------------------------------------------------------------------

RUN_EQUIV = EQUIV_THREADS=$(THREADS) SYNTH=$(SYNTH) EQUIV=$(EQUIV) $(TOOLS_DIR)/equiv.sh

# ------------------------------------------------------------------------------
# Log checks, each seen to fail on a log written here with one fault
# ------------------------------------------------------------------------------

TOOLS_FAULTS := $(abspath $(TOOLS_DIR)/../build/tools-faults)

.PHONY: tools-faults
tools-faults:
	@mkdir -p $(TOOLS_FAULTS)
	@printf 'Warning: [SDC-002] func.sdc:25: invalid command name "at_mean_arrival"\nNote: [FLOW-040] 10 cells\n' > $(TOOLS_FAULTS)/synth.log
	@if $(TOOLS_DIR)/synth_log_check.sh $(TOOLS_FAULTS)/synth.log > /dev/null 2>&1; then \
	  echo "tools-faults: synth_log_check.sh passed a skipped constraint line"; exit 1; fi
	@printf '[WARNING STA-0337] port scan_in not found.\nFLOW-DONE\n' > $(TOOLS_FAULTS)/layout.log
	@if $(TOOLS_DIR)/log_check.sh $(TOOLS_FAULTS)/layout.log > /dev/null 2>&1; then \
	  echo "tools-faults: log_check.sh passed an unmatched constraint"; exit 1; fi
	@echo "tools-faults: both log checks fail on their bad logs"
