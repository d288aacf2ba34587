# ------------------------------------------------------------------------------
# netlist.mk    Scan shift, unknowns and BIST on the netlists
# ------------------------------------------------------------------------------

NETSIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(NETSIM_ROOT)/tools/sim_netlist.mk

PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
SEED      ?= 1

NETSIM_DIR  := $(NETSIM_ROOT)/tests/netlist
NETSIM_OUT  ?= $(NETSIM_ROOT)/build/netsim
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BANK_MODEL  := $(NETSIM_ROOT)/model/macros/fakeram_256x128.v
MAP_MODEL   := $(NETSIM_ROOT)/model/macros/fakeram7_64x28.v
PACKAGE     := $(NETSIM_ROOT)/rtl/nilgai_rf_pkg.sv
MONITOR     := $(NETSIM_DIR)/netsim_monitor.sv

# ------------------------------------------------------------------------------
# Netlists: the final ones once the flow has written them, else the placed
# ones (the top's written from its database)
# ------------------------------------------------------------------------------

SLICE_BUILD := $(NETSIM_ROOT)/build/rf_slice
TOP_BUILD   := $(NETSIM_ROOT)/build/nilgai_rf

SLICE_NETLIST    ?= $(firstword $(wildcard $(SLICE_BUILD)/final.v) $(SLICE_BUILD)/2_place.v)
SLICE_CHAIN_LIST ?= $(SLICE_BUILD)/scan_chains.txt
TOP_DB           ?= $(TOP_BUILD)/2_place.odb
TOP_NETLIST      ?= $(firstword $(wildcard $(TOP_BUILD)/nilgai_rf.v $(TOP_BUILD)/2_place.v) $(NETSIM_OUT)/top/2_place.v)
TOP_CHAIN_LIST   ?= $(TOP_BUILD)/scan_chains.txt
SHIFT_CYCLES     ?= 700

# Runs change folder, so paths given on the command line are made absolute
override NETSIM_OUT       := $(abspath $(NETSIM_OUT))
override SLICE_NETLIST    := $(abspath $(SLICE_NETLIST))
override SLICE_CHAIN_LIST := $(abspath $(SLICE_CHAIN_LIST))
override TOP_DB           := $(abspath $(TOP_DB))
override TOP_NETLIST      := $(abspath $(TOP_NETLIST))
override TOP_CHAIN_LIST   := $(abspath $(TOP_CHAIN_LIST))

# Fault of the second BIST run: slice 3, bank 4, read bit 17 stuck at 0
FAULT_SLICE ?= 3
FAULT_BANK  ?= 4

# ------------------------------------------------------------------------------
# Netlist copies, file lists and bank counts
# ------------------------------------------------------------------------------

# A netlist that can't be prepared leaves no summary, and every run on it
# then fails with its own verdict line instead of stopping make.

# $(call netsim_on,summary,run folder,bench top,plusargs)
netsim_on = if [ -f $(1) ]; then \
              banks=$$($(PYTHON) -c "import json; print(json.load(open('$(1)'))['banks'])") && \
              (cd $(2) && $(call netsim_run,files.f,$(3),sim.log,$$banks,$(4))); \
            else echo "NETSIM FAIL: netlist not prepared" > $(2)/sim.log; fi

$(NETSIM_OUT)/top/2_place.v: $(wildcard $(TOP_DB)) $(NETSIM_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	@rm -f $@
	-NETSIM_DB=$(TOP_DB) NETSIM_NETLIST=$@ \
	  $(call run_pnr,$(NETSIM_DIR)/write_netlist.tcl,$(NETSIM_OUT)/top/write_netlist.log)

$(NETSIM_OUT)/slice/summary.json: $(wildcard $(SLICE_NETLIST)) $(NETSIM_DIR)/prepare_netlist.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) $(NETSIM_DIR)/prepare_netlist.py --top rf_slice --models $(CELL_MODELS) \
	  --macro-models $(BANK_MODEL) $(MAP_MODEL) \
	  --netlist $(SLICE_NETLIST) --out $(@D)/rf_slice.v --files $(@D)/cells.f --summary $@

$(NETSIM_OUT)/top/summary.json: $(TOP_NETLIST) $(wildcard $(SLICE_NETLIST)) $(NETSIM_DIR)/prepare_netlist.py FORCE
	@mkdir -p $(@D)
	@rm -f $@
	-$(PYTHON) $(NETSIM_DIR)/prepare_netlist.py --top nilgai_rf --models $(CELL_MODELS) \
	  --macro-models $(BANK_MODEL) $(MAP_MODEL) \
	  --netlist $(TOP_NETLIST) --out $(@D)/nilgai_rf.v \
	  --netlist $(SLICE_NETLIST) --out $(@D)/rf_slice.v --files $(@D)/cells.f --summary $@

# The bank model renamed, for the shell that sticks one read bit
$(NETSIM_OUT)/fault/fakeram_256x128_model.v: $(BANK_MODEL)
	@mkdir -p $(@D)
	sed 's/^module fakeram_256x128 /module fakeram_256x128_model /' $< > $@
	@grep -q '^module fakeram_256x128_model ' $@ || { echo "bank model not renamed"; exit 1; }

# RTL as the design description lists it, with the cells its wrappers hold
$(NETSIM_OUT)/rtl/design.f: $(NETSIM_ROOT)/design.json FORCE
	@mkdir -p $(@D)
	cd $(NETSIM_ROOT) && $(PYTHON) -c "import glob, json; d = json.load(open('design.json')); \
	  files = [f for p in d['files'] for f in sorted(glob.glob(p))]; \
	  print('\n'.join('$(NETSIM_ROOT)/' + f for f in files))" > $@
	@test -s $@ || { echo "no RTL files listed"; exit 1; }

RTL_CELLS := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v \
             asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
RTL_BANKS  = $(shell sed -n 's/^ *parameter int NUM_BANKS *= *\([0-9]*\).*/\1/p' \
             $(NETSIM_ROOT)/rtl/slice/rf_slice.sv | head -1)

FORCE:
.PHONY: FORCE

# $(call file_list,out,first files,bench)
define file_list
	{ cat $(2); echo $(BANK_MODEL); echo $(MAP_MODEL); echo $(PACKAGE); echo $(MONITOR); \
	  echo $(3); } | awk '!seen[$$0]++' > $(1)
endef

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SLICE_OFFSETS := 0 8 16 24 32 40 48 56
TOP_OFFSET    := 64

.PHONY: scan-slice scan-top
scan-slice: $(NETSIM_OUT)/slice/summary.json
	@mkdir -p $(NETSIM_OUT)/scan-slice
	$(call file_list,$(NETSIM_OUT)/scan-slice/files.f,$(NETSIM_OUT)/slice/cells.f,$(NETSIM_DIR)/slice_netsim_tb.sv)
	@rm -f $(NETSIM_OUT)/scan-slice/shift.txt $(NETSIM_OUT)/scan-slice/sim.log
	@start=$$(date +%s); \
	$(call netsim_on,$<,$(NETSIM_OUT)/scan-slice,slice_netsim_tb, \
	  +mode=scan +shift_cycles=$(SHIFT_CYCLES) +scan_log=shift.txt $(SCAN_PLUSARGS)); \
	echo "simulation took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(NETSIM_DIR)/scan_check.py $(NETSIM_OUT)/scan-slice/shift.txt --name scan-slice \
	  --chains $(SLICE_CHAIN_LIST):0:rf_slice --summary $< --bench-log $(NETSIM_OUT)/scan-slice/sim.log

scan-top: $(NETSIM_OUT)/top/summary.json
	@mkdir -p $(NETSIM_OUT)/scan-top
	$(call file_list,$(NETSIM_OUT)/scan-top/files.f,$(NETSIM_OUT)/top/cells.f,$(NETSIM_DIR)/top_netsim_tb.sv)
	@rm -f $(NETSIM_OUT)/scan-top/shift.txt $(NETSIM_OUT)/scan-top/sim.log
	@start=$$(date +%s); \
	$(call netsim_on,$<,$(NETSIM_OUT)/scan-top,top_netsim_tb, \
	  +mode=scan +shift_cycles=$(SHIFT_CYCLES) +scan_log=shift.txt $(SCAN_PLUSARGS)); \
	echo "simulation took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(NETSIM_DIR)/scan_check.py $(NETSIM_OUT)/scan-top/shift.txt --name scan-top \
	  $(foreach offset,$(SLICE_OFFSETS),--chains $(SLICE_CHAIN_LIST):$(offset):rf_slice) \
	  --chains $(TOP_CHAIN_LIST):$(TOP_OFFSET):nilgai_rf --summary $< --phases \
	  --bench-log $(NETSIM_OUT)/scan-top/sim.log

# ------------------------------------------------------------------------------
# Unknowns after reset, RTL and netlists
# ------------------------------------------------------------------------------

XCHECK_RUNS := rtl-slice rtl-top netlist-slice netlist-top

.PHONY: xcheck
xcheck: $(NETSIM_OUT)/rtl/design.f $(NETSIM_OUT)/slice/summary.json $(NETSIM_OUT)/top/summary.json
	@mkdir -p $(addprefix $(NETSIM_OUT)/xcheck/,$(XCHECK_RUNS))
	@echo $(RTL_CELLS) | tr ' ' '\n' > $(NETSIM_OUT)/xcheck/rtl_cells.f
	$(call file_list,$(NETSIM_OUT)/xcheck/rtl-slice/files.f,$(NETSIM_OUT)/xcheck/rtl_cells.f $<,$(NETSIM_DIR)/slice_netsim_tb.sv)
	$(call file_list,$(NETSIM_OUT)/xcheck/rtl-top/files.f,$(NETSIM_OUT)/xcheck/rtl_cells.f $<,$(NETSIM_DIR)/top_netsim_tb.sv)
	$(call file_list,$(NETSIM_OUT)/xcheck/netlist-slice/files.f,$(NETSIM_OUT)/slice/cells.f,$(NETSIM_DIR)/slice_netsim_tb.sv)
	$(call file_list,$(NETSIM_OUT)/xcheck/netlist-top/files.f,$(NETSIM_OUT)/top/cells.f,$(NETSIM_DIR)/top_netsim_tb.sv)
	@rm -f $(foreach run,$(XCHECK_RUNS),$(NETSIM_OUT)/xcheck/$(run)/sim.log)
	@start=$$(date +%s); cd $(NETSIM_OUT)/xcheck; \
	(cd rtl-slice && $(call netsim_run,files.f,slice_netsim_tb,sim.log,$(RTL_BANKS),+mode=xcheck $(XCHECK_PLUSARGS))); \
	(cd rtl-top && $(call netsim_run,files.f,top_netsim_tb,sim.log,$(RTL_BANKS),+mode=xcheck $(XCHECK_PLUSARGS))); \
	$(call netsim_on,$(NETSIM_OUT)/slice/summary.json,netlist-slice,slice_netsim_tb,+mode=xcheck $(XCHECK_PLUSARGS)); \
	$(call netsim_on,$(NETSIM_OUT)/top/summary.json,netlist-top,top_netsim_tb,+mode=xcheck $(XCHECK_PLUSARGS)); \
	echo "simulations took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(NETSIM_DIR)/verdict.py xcheck \
	  $(foreach run,$(XCHECK_RUNS),$(run)=$(NETSIM_OUT)/xcheck/$(run)/sim.log)

# ------------------------------------------------------------------------------
# BIST on the top netlist, clean and with one stuck bit
# ------------------------------------------------------------------------------

FAULT_PLUSARGS := +fault_slice=$(FAULT_SLICE) +fault_bit=$(FAULT_BANK)
BIST_EXPECT    ?= $(FAULT_PLUSARGS)

.PHONY: bist-netlist
bist-netlist: $(NETSIM_OUT)/top/summary.json $(NETSIM_OUT)/fault/fakeram_256x128_model.v
	@mkdir -p $(NETSIM_OUT)/bist/clean $(NETSIM_OUT)/bist/fault
	$(call file_list,$(NETSIM_OUT)/bist/clean/files.f,$(NETSIM_OUT)/top/cells.f,$(NETSIM_DIR)/top_netsim_tb.sv)
	{ grep -v '/fakeram_256x128.v$$' $(NETSIM_OUT)/bist/clean/files.f; \
	  echo $(NETSIM_OUT)/fault/fakeram_256x128_model.v; echo $(NETSIM_DIR)/fault_bank_macro.v; } \
	  > $(NETSIM_OUT)/bist/fault/files.f
	@rm -f $(NETSIM_OUT)/bist/clean/sim.log $(NETSIM_OUT)/bist/fault/sim.log
	@start=$$(date +%s); cd $(NETSIM_OUT)/bist; \
	$(call netsim_on,$<,clean,top_netsim_tb,+mode=bist $(BIST_PLUSARGS)); \
	$(call netsim_on,$<,fault,top_netsim_tb,+mode=bist $(FAULT_PLUSARGS) $(subst +fault,+expect,$(BIST_EXPECT))); \
	echo "simulations took $$(( $$(date +%s) - start )) s"
	@$(PYTHON) $(NETSIM_DIR)/verdict.py bist-netlist clean=$(NETSIM_OUT)/bist/clean/sim.log \
	  fault=$(NETSIM_OUT)/bist/fault/sim.log

# ------------------------------------------------------------------------------
# Bad inputs: every check must fail on its own
# ------------------------------------------------------------------------------

BAD_OUT   := $(NETSIM_ROOT)/build/netsim/bad
BAD_CASES := $(NETSIM_ROOT)/tests/cases/netsim

# Chain 3 one flop shorter in the list than in the netlist
$(BAD_OUT)/scan_chains_short.txt: $(SLICE_CHAIN_LIST)
	@mkdir -p $(@D)
	awk '/^#/ && $$2 == 3 && $$4 ~ /^scan_in/ { last = $$3 - 1; print "#", $$2, last, $$4, $$5; next } \
	     /^chain / { chain = $$2 } \
	     chain == 3 && $$1 == last && NF == 2 { next } { print }' $< > $@

# Slice 1 on the clock of slice 0, so its chains shift on shift_ph0
$(BAD_OUT)/top_slice1_on_phase0.v: $(NETSIM_OUT)/top/summary.json $(NETSIM_DIR)/rewire_clock.py
	@mkdir -p $(@D)
	$(PYTHON) $(NETSIM_DIR)/rewire_clock.py $(TOP_NETLIST) $@ --slice u_slice1 --onto u_slice0

# $(call expect_fail,name,target and settings)
expect_fail = mkdir -p $(BAD_OUT)/$(1); \
  if $(MAKE) --no-print-directory -f $(NETSIM_DIR)/netlist.mk NETSIM_OUT=$(BAD_OUT)/$(1) $(2) \
       > $(BAD_OUT)/$(1).log 2>&1; then \
    echo "$(1): passed a bad input"; status=1; \
  elif grep -q '^[a-z-]*: FAIL' $(BAD_OUT)/$(1).log; then \
    echo "$(1): $$(grep '^[a-z-]*: FAIL' $(BAD_OUT)/$(1).log | tail -1)"; \
  else \
    echo "$(1): failed without a verdict line"; status=1; \
  fi

BAD_RUNS := 8

.PHONY: netsim-bad-inputs
netsim-bad-inputs: $(BAD_OUT)/scan_chains_short.txt $(BAD_OUT)/top_slice1_on_phase0.v
	@status=0; \
	$(call expect_fail,chain-short,scan-slice SLICE_CHAIN_LIST=$(BAD_OUT)/scan_chains_short.txt); \
	$(call expect_fail,enable-in-shift,scan-slice SCAN_PLUSARGS=+shift_test_mode=0); \
	$(call expect_fail,missing-model,scan-slice SLICE_NETLIST=$(BAD_CASES)/missing_model.v); \
	$(call expect_fail,slice-widths,scan-top TOP_NETLIST=$(BAD_CASES)/top_8_banks.v); \
	$(call expect_fail,slice-phase,scan-top TOP_NETLIST=$(BAD_OUT)/top_slice1_on_phase0.v); \
	$(call expect_fail,no-database,scan-top TOP_DB=$(BAD_OUT)/missing.odb \
	  TOP_NETLIST=$(BAD_OUT)/no-database/top/2_place.v); \
	$(call expect_fail,no-reset,xcheck XCHECK_PLUSARGS=+reset_cycles=0); \
	$(call expect_fail,fault-unexpected,bist-netlist BIST_EXPECT=); \
	if [ $$status = 0 ]; then echo "netsim-bad-inputs: PASS ($(BAD_RUNS) bad inputs, each failed its check)"; \
	else echo "netsim-bad-inputs: FAIL (a check passed a bad input or gave no verdict)"; fi; \
	exit $$status
