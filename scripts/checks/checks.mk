# ------------------------------------------------------------------------------
# checks.mk    Floorplan, target, flat timing and IR checks
# ------------------------------------------------------------------------------

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
include $(CHECKS_ROOT)/tools/tools.mk

CHECKS_DIR   := $(CHECKS_ROOT)/scripts/checks
CHECKS_OUT   := $(CHECKS_ROOT)/build/checks
CHECKS_CASES := $(CHECKS_ROOT)/tests/cases/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF      := $(PLATFORM_DIR)/lef

SLICE_BUILD := $(CHECKS_ROOT)/build/rf_slice
TOP_BUILD   := $(CHECKS_ROOT)/build/nilgai_rf

# ------------------------------------------------------------------------------
# Layout stages: the latest one that exists
# ------------------------------------------------------------------------------

# The newest of the final and stage DEFs, so that a rerun placement wins over
# an older final database
latest    = $(or $(firstword $(shell ls -t $(wildcard $(1)/final.def $(1)/[2-9]_*.def) /dev/null 2>/dev/null | grep -v /dev/null)),$(1)/2_place.def)
SLICE_DEF ?= $(call latest,$(SLICE_BUILD))
TOP_DEF   ?= $(call latest,$(TOP_BUILD))
SLICE_ABSTRACT ?= $(SLICE_BUILD)/rf_slice.lef

KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef \
            $(foreach flavor,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
            $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_64x28.lef

FLOW_SETTINGS := --slice-settings $(CHECKS_ROOT)/flow/slice/settings.tcl \
                 --slice-make $(CHECKS_ROOT)/flow/rf_slice.mk \
                 --top-make $(CHECKS_ROOT)/flow/nilgai_rf.mk \
                 --top-floorplan $(CHECKS_ROOT)/flow/top/floorplan.tcl \
                 --slice-pdn $(CHECKS_ROOT)/flow/common/pdn.tcl \
                 --top-pdn $(CHECKS_ROOT)/flow/top/pdn.tcl

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------

.PHONY: floorplan-check floorplan-check-faults
floorplan-check:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) $(CHECKS_DIR)/floorplan_check.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) \
	  $(addprefix --lef ,$(KIT_LEFS)) --slice-lef $(SLICE_ABSTRACT) $(FLOW_SETTINGS) \
	  --report $(CHECKS_OUT)/floorplan_check.txt

floorplan-check-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	$(PYTHON) $(CHECKS_DIR)/fault_cases.py run --kind floorplan --cases $(CHECKS_CASES) \
	  --check $(CHECKS_DIR)/floorplan_check.py --out $(CHECKS_OUT)/faults

# ------------------------------------------------------------------------------
# Targets that sign-off does not measure
# ------------------------------------------------------------------------------

.PHONY: targets targets-faults checks-faults
checks-faults: floorplan-check-faults targets-faults ir-faults

targets:
	@mkdir -p $(CHECKS_OUT)
	$(PYTHON) $(CHECKS_DIR)/targets.py --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) \
	  $(addprefix --lef ,$(KIT_LEFS)) --slice-lef $(SLICE_ABSTRACT) \
	  $(if $(SLICE_BEFORE_HOLD),--slice-before $(SLICE_BEFORE_HOLD)) \
	  $(if $(TOP_BEFORE_HOLD),--top-before $(TOP_BEFORE_HOLD)) \
	  --report $(CHECKS_OUT)/targets.txt

targets-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	$(PYTHON) $(CHECKS_DIR)/fault_cases.py run --kind targets --cases $(CHECKS_CASES) \
	  --check $(CHECKS_DIR)/targets.py --out $(CHECKS_OUT)/faults

# ------------------------------------------------------------------------------
# Flat timing of the top with eight slices
# ------------------------------------------------------------------------------

FLAT_OUT := $(CHECKS_OUT)/flat
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
# $(call corner_libs,SS or FF)
corner_libs = $(foreach vt,RVT LVT SLVT, \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_64x28.lib
SLICE_VIEW ?= $(or $(wildcard $(SLICE_BUILD)/rf_slice_slow.lib),$(TOP_BUILD)/placeholder/rf_slice_slow.lib)

# Extracted parasitics of each level and corner once its flow writes them
# beside its final DEF, else placement estimates made here from the same DEF
# as the netlist
# $(call extracted,build folder,corner)
extracted = $(if $(findstring final.def,$(call latest,$(1))), \
              $(or $(wildcard $(1)/6_final_$(2).spef),$(wildcard $(1)/6_final.spef $(1)/nilgai_rf.spef)))
SLICE_SPEF_slow ?= $(strip $(call extracted,$(SLICE_BUILD),slow))
SLICE_SPEF_fast ?= $(strip $(call extracted,$(SLICE_BUILD),fast))
TOP_SPEF_slow   ?= $(strip $(call extracted,$(TOP_BUILD),slow))
TOP_SPEF_fast   ?= $(strip $(call extracted,$(TOP_BUILD),fast))
SLICE_SPEF := $(SLICE_SPEF_slow)
TOP_SPEF   := $(TOP_SPEF_slow)
FLAT_CLOCKS := $(if $(and $(SLICE_SPEF),$(TOP_SPEF)),propagated,ideal)

# The top flow's trunk layers, read from its make file
TOP_TRUNK_LAYERS ?= $(shell sed -n 's/^TOP_TRUNK_LAYERS *?= *//p' $(CHECKS_ROOT)/flow/nilgai_rf.mk)

FLAT_MODES   := func shift
FLAT_CORNERS := slow fast

.PHONY: flat-timing flat-export
flat-export: $(FLAT_OUT)/rf_slice.v $(FLAT_OUT)/nilgai_rf.v

$(FLAT_OUT)/rf_slice.v: $(SLICE_DEF) $(CHECKS_DIR)/level_export.tcl
	@mkdir -p $(FLAT_OUT)
	CHECK_LEFS="$(KIT_LEFS)" CHECK_LIBS="$(call corner_libs,SS)" CHECK_DEF=$(SLICE_DEF) \
	CHECK_NETLIST=$@ CHECK_SPEF=$(if $(SLICE_SPEF),,$(FLAT_OUT)/rf_slice_estimate.spef) CHECK_TRUNK_LAYERS= \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_pnr,$(CHECKS_DIR)/level_export.tcl,$(FLAT_OUT)/rf_slice_export.log)

$(FLAT_OUT)/nilgai_rf.v: $(TOP_DEF) $(SLICE_ABSTRACT) $(CHECKS_DIR)/level_export.tcl
	@mkdir -p $(FLAT_OUT)
	CHECK_LEFS="$(KIT_LEFS) $(SLICE_ABSTRACT)" CHECK_LIBS="$(call corner_libs,SS) $(SLICE_VIEW)" \
	CHECK_DEF=$(TOP_DEF) CHECK_NETLIST=$@ CHECK_SPEF=$(if $(TOP_SPEF),,$(FLAT_OUT)/nilgai_rf_estimate.spef) \
	CHECK_TRUNK_LAYERS=$(TOP_TRUNK_LAYERS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call run_pnr,$(CHECKS_DIR)/level_export.tcl,$(FLAT_OUT)/nilgai_rf_export.log)

# $(call flat_run,corner,SS or FF,mode)
define flat_run
$(FLAT_OUT)/$(1)_$(3).txt: $(FLAT_OUT)/rf_slice.v $(FLAT_OUT)/nilgai_rf.v $(CHECKS_DIR)/flat_timing.tcl \
                           $(CHECKS_ROOT)/constraints/nilgai_rf/$(3).sdc FORCE_FLAT
	@rm -f $$@
	-FLAT_CORNER=$(1) FLAT_MODE=$(3) FLAT_SUMMARY=$$@ FLAT_LIBS="$(call corner_libs,$(2))" \
	FLAT_SLICE_NETLIST=$(FLAT_OUT)/rf_slice.v FLAT_TOP_NETLIST=$(FLAT_OUT)/nilgai_rf.v \
	FLAT_SDC=$(CHECKS_ROOT)/constraints/nilgai_rf/$(3).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_SLICE_SPEF=$(or $(SLICE_SPEF_$(1)),$(FLAT_OUT)/rf_slice_estimate.spef) \
	FLAT_TOP_SPEF=$(or $(TOP_SPEF_$(1)),$(FLAT_OUT)/nilgai_rf_estimate.spef) \
	  $$(call run_pnr,$(CHECKS_DIR)/flat_timing.tcl,$(FLAT_OUT)/$(1)_$(3).log)
	@test -s $$@ || echo "$(1)   $(3)  did not finish, see $(FLAT_OUT)/$(1)_$(3).log" > $$@
endef
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run,slow,SS,$(mode))))
$(foreach mode,$(FLAT_MODES),$(eval $(call flat_run,fast,FF,$(mode))))

FORCE_FLAT:
.PHONY: FORCE_FLAT

FLAT_SUMMARIES := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_OUT)/$(corner)_$(mode).txt))

flat-timing: $(FLAT_SUMMARIES)
	@{ echo "slice $(SLICE_DEF) $(if $(strip $(SLICE_SPEF_slow) $(SLICE_SPEF_fast)),$(SLICE_SPEF_slow) $(SLICE_SPEF_fast),placement estimate)"; \
	   echo "top   $(TOP_DEF) $(if $(strip $(TOP_SPEF_slow) $(TOP_SPEF_fast)),$(TOP_SPEF_slow) $(TOP_SPEF_fast),placement estimate)"; \
	   head -1 $(firstword $(FLAT_SUMMARIES)); \
	   for file in $(FLAT_SUMMARIES); do tail -n +2 $$file; done; } | tee $(FLAT_OUT)/summary.txt
	@if tail -n +4 $(FLAT_OUT)/summary.txt | grep -qv ' PASS$$'; then \
	   echo "FLAT TIMING FAIL"; exit 1; else echo "FLAT TIMING PASS"; fi

# The check fails on a copy of the functional constraints whose core clock
# period is 900 ps instead of 943 ps (slow corner only).
FLAT_FAULT_DIR := $(CHECKS_OUT)/faults/flat_period
.PHONY: flat-timing-faults
flat-timing-faults: $(FLAT_OUT)/rf_slice.v $(FLAT_OUT)/nilgai_rf.v
	@mkdir -p $(FLAT_FAULT_DIR)
	@cp $(CHECKS_ROOT)/constraints/nilgai_rf/margins.sdc $(FLAT_FAULT_DIR)/
	@sed 's/-period 943 /-period 900 /' $(CHECKS_ROOT)/constraints/nilgai_rf/func.sdc > $(FLAT_FAULT_DIR)/func.sdc
	@! cmp -s $(FLAT_FAULT_DIR)/func.sdc $(CHECKS_ROOT)/constraints/nilgai_rf/func.sdc
	@rm -f $(FLAT_FAULT_DIR)/slow_func.txt
	-@FLAT_CORNER=slow FLAT_MODE=func FLAT_SUMMARY=$(FLAT_FAULT_DIR)/slow_func.txt FLAT_LIBS="$(call corner_libs,SS)" \
	FLAT_SLICE_NETLIST=$(FLAT_OUT)/rf_slice.v FLAT_TOP_NETLIST=$(FLAT_OUT)/nilgai_rf.v \
	FLAT_SDC=$(FLAT_FAULT_DIR)/func.sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_SLICE_SPEF=$(or $(SLICE_SPEF_slow),$(FLAT_OUT)/rf_slice_estimate.spef) \
	FLAT_TOP_SPEF=$(or $(TOP_SPEF_slow),$(FLAT_OUT)/nilgai_rf_estimate.spef) \
	  $(call run_pnr,$(CHECKS_DIR)/flat_timing.tcl,$(FLAT_FAULT_DIR)/slow_func.log) > /dev/null 2>&1
	@test -s $(FLAT_FAULT_DIR)/slow_func.txt || { echo "flat-timing-faults: the faulted run did not finish"; exit 1; }
	@cat $(FLAT_FAULT_DIR)/slow_func.txt
	@if grep -q ' PASS$$' $(FLAT_FAULT_DIR)/slow_func.txt; then \
	  echo "flat-timing-faults: a 900 ps period passed"; exit 1; fi
	@echo "flat-timing-faults: a 900 ps period fails the check"

# ------------------------------------------------------------------------------
# Static drop in shift and func
# ------------------------------------------------------------------------------

IR_OUT   := $(CHECKS_OUT)/ir
IR_VOLTS := $(shell zcat -f $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz | \
              sed -n 's/.*voltage_map *( *VDD *, *\([0-9.]*\) *).*/\1/p' | head -1)
TT_LIBS  := $(call corner_libs,TT)
SLICE_TYP_VIEW ?= $(or $(wildcard $(SLICE_BUILD)/rf_slice_typ.lib),$(SLICE_VIEW))

# The platform gives M8 and M9 no resistance. They take sign-off's, 0.01
# (kilohm per um at the minimum width, 0.4 ohm a square); the extraction
# rules' 8.4e-3 and 8.9e-3 read the top's drop lower than sign-off did.
IR_LAYER_RES := M8 1.0e-2 M9 1.0e-2

# The slice abstract also shows its M1 and M2 rail ends as supply pins,
# which the top's grid never reaches. The top's run takes a copy with the M6
# pins alone, where the top feeds the slice and where sign-off feeds a block.
# The slice is fed on its M6 strap pins under each M7 strap that the top's
# DEF lays across a slice, where the top's vias join them.

# Power of one macro accessed every cycle, from the specification
MACRO_POWER := fakeram_256x128 2.5e-3 fakeram7_64x28 0.3e-3

# Per mode: SDC file name, clock that counts the activity at each level,
# bank accesses per slice and cycle, and the toggle rate. The peak workload
# reads four and writes two rows a cycle without conflict, each in one bank
# and its map. In shift every macro enable is low.
IR_func_ACCESSES  := 6
IR_shift_ACCESSES := 0
IR_func_CLOCKS    := clk clk
IR_shift_CLOCKS   := clk shift_ph0
IR_ACTIVITY       ?= 0.5
IR_VCD            ?=
IR_VCD_SCOPE      ?=
IR_POWER_LIST     ?=

.PHONY: ir-shift ir-func ir ir-faults
ir: ir-shift ir-func

ir-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	$(PYTHON) $(CHECKS_DIR)/fault_cases.py run --kind ir --cases $(CHECKS_CASES) \
	  --check $(CHECKS_DIR)/ir_summary.py --out $(CHECKS_OUT)/faults

# The top is fed at the bump points of sign-off's committed copy, which must
# equal the feed points of the top's floorplan (compared by content).
# IR_TOP_FEED=pattern places the bumps here instead, on the 50 um pitch of
# the specification over the top's M9 straps, for a DEF that the bump file
# does not fit.
IR_BUMPS    ?= $(CHECKS_ROOT)/signoff/nilgai_rf_bumps.toml
IR_TOP_FEED ?= bumps

$(IR_OUT)/sources.done: $(SLICE_DEF) $(TOP_DEF) $(CHECKS_DIR)/ir_sources.py FORCE_IR
	@mkdir -p $(IR_OUT)
	@test -n "$(IR_VOLTS)" || { echo "no supply voltage in the typical library"; exit 1; }
	$(foreach net,VDD VSS,$(PYTHON) $(CHECKS_DIR)/ir_sources.py --net $(net) --volts $(IR_VOLTS) \
	  --def $(SLICE_DEF) --layer M6 --straps $(TOP_DEF) --abstract $(SLICE_ABSTRACT) \
	  --out $(IR_OUT)/rf_slice_$(net).vsrc && ) true
	$(foreach net,VDD VSS,$(PYTHON) $(CHECKS_DIR)/ir_sources.py --net $(net) --volts $(IR_VOLTS) \
	  --joined $(TOP_DEF) --abstract $(SLICE_ABSTRACT) --pitch 10.0 --out $(IR_OUT)/joined_$(net).txt && ) true
	$(PYTHON) $(CHECKS_DIR)/ir_sources.py --net VDD --volts 0 --abstract $(SLICE_ABSTRACT) --layer M6 \
	  --supply-copy $(IR_OUT)/rf_slice.lef --out /dev/null
ifeq ($(IR_TOP_FEED),bumps)
	$(PYTHON) $(CHECKS_ROOT)/flow/scripts/top_bumps.py $(TOP_BUILD)/1_floorplan.def $(IR_OUT)/floorplan_bumps.toml
	@cmp -s $(IR_OUT)/floorplan_bumps.toml $(IR_BUMPS) || \
	  { echo "$(IR_BUMPS) differs from the feed points of $(TOP_BUILD)/1_floorplan.def"; exit 1; }
	$(foreach net,VDD VSS,$(PYTHON) $(CHECKS_DIR)/ir_sources.py --net $(net) --volts $(IR_VOLTS) \
	  --bumps $(IR_BUMPS) --out $(IR_OUT)/nilgai_rf_$(net).vsrc && ) true
else
	$(foreach net,VDD VSS,$(PYTHON) $(CHECKS_DIR)/ir_sources.py --net $(net) --volts $(IR_VOLTS) \
	  --pattern $(TOP_DEF) --out $(IR_OUT)/nilgai_rf_$(net).vsrc && ) true
endif
	@touch $@

# Sign-off charges each slice with the power of its own sign-off run, so the
# functional run at the top does too, and fails without that report. In
# shift, where sign-off runs no workload, each slice takes the power of the
# slice's own drop run.
IR_SLICE_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/rf_slice/report.json
ir_slice_watts_func  = $$($(PYTHON) -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'] / 1000)" $(IR_SLICE_SIGNOFF))
ir_slice_watts_shift = $$(awk '/^cell_power_mw|^fixed_power_mw/ {sum += $$2} END {print sum / 1000}' $(2))
ir_slice_watts = $(call ir_slice_watts_$(1),$(1),$(2))

# $(call ir_mode,mode)
define ir_mode
$(IR_OUT)/rf_slice_$(1).txt: $(IR_OUT)/sources.done $(CHECKS_DIR)/ir_drop.tcl FORCE_IR
	@rm -f $$@
	IR_LEVEL=rf_slice IR_LAYER_RES="$(IR_LAYER_RES)" IR_MODE=$(1) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	IR_LEFS="$(KIT_LEFS)" IR_LIBS="$(TT_LIBS)" IR_DEF=$(SLICE_DEF) \
	IR_SDC=$(CHECKS_ROOT)/constraints/rf_slice/$(1).sdc IR_ACTIVITY_CLOCK=$(word 1,$(IR_$(1)_CLOCKS)) \
	IR_ACTIVITY=$(IR_ACTIVITY) IR_VCD="$(IR_VCD)" IR_VCD_SCOPE="$(IR_VCD_SCOPE)" IR_POWER_LIST="$(IR_POWER_LIST)" \
	IR_MACRO_POWER="$(MACRO_POWER)" IR_ACCESSES=$(IR_$(1)_ACCESSES) IR_BLOCK_POWER= \
	IR_VSRC_VDD=$(IR_OUT)/rf_slice_VDD.vsrc IR_VSRC_VSS=$(IR_OUT)/rf_slice_VSS.vsrc \
	  $$(call run_pnr,$(CHECKS_DIR)/ir_drop.tcl,$(IR_OUT)/rf_slice_$(1).log)

$(IR_OUT)/nilgai_rf_$(1).txt: $(IR_OUT)/rf_slice_$(1).txt
	@rm -f $$@
	IR_LEVEL=nilgai_rf IR_LAYER_RES="$(IR_LAYER_RES)" IR_MODE=$(1) IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_OUT) PLATFORM_DIR=$(PLATFORM_DIR) \
	IR_LEFS="$(KIT_LEFS) $(IR_OUT)/rf_slice.lef" IR_LIBS="$(TT_LIBS) $(SLICE_TYP_VIEW)" IR_DEF=$(TOP_DEF) \
	IR_SDC=$(CHECKS_ROOT)/constraints/nilgai_rf/$(1).sdc IR_ACTIVITY_CLOCK=$(word 2,$(IR_$(1)_CLOCKS)) \
	IR_ACTIVITY=$(IR_ACTIVITY) IR_VCD= IR_VCD_SCOPE= IR_POWER_LIST= IR_MACRO_POWER= IR_ACCESSES=0 \
	IR_BLOCK_POWER="rf_slice $$(call ir_slice_watts,$(1),$$<)" \
	IR_VSRC_VDD=$(IR_OUT)/nilgai_rf_VDD.vsrc IR_VSRC_VSS=$(IR_OUT)/nilgai_rf_VSS.vsrc \
	  $$(call run_pnr,$(CHECKS_DIR)/ir_drop.tcl,$(IR_OUT)/nilgai_rf_$(1).log)

ir-$(1): $(IR_OUT)/nilgai_rf_$(1).txt
	$(PYTHON) $(CHECKS_DIR)/ir_summary.py --mode $(1) --slice $(IR_OUT)/rf_slice_$(1).txt \
	  --top $(IR_OUT)/nilgai_rf_$(1).txt --report $(IR_OUT)/summary_$(1).txt
endef
$(foreach mode,func shift,$(eval $(call ir_mode,$(mode))))

FORCE_IR:
.PHONY: FORCE_IR
