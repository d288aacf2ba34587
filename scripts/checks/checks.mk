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

latest    = $(or $(lastword $(sort $(wildcard $(1)/[2-9]_*.def))),$(1)/2_place.def)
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

.PHONY: targets targets-faults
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
