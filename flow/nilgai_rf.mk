# ------------------------------------------------------------------------------
# nilgai_rf.mk    Top flow from RTL through global placement
# ------------------------------------------------------------------------------

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(TOP_ROOT)/tools/tools.mk

TOP_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
TOP_LIB_DIR  := $(TOP_PLATFORM)/lib/NLDM
TOP_OUT      := $(TOP_ROOT)/build/nilgai_rf
TOP_STAMPS   := $(TOP_OUT)/stamps
TOP_LOGS     := $(TOP_OUT)/logs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

TOP_SOURCES ?= $(TOP_ROOT)/rtl/nilgai_rf_pkg.sv \
               $(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv)) \
               $(TOP_ROOT)/rtl/slice/rf_slice.sv \
               $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
TOP_SDC     ?= $(TOP_ROOT)/constraints/nilgai_rf/func.sdc
TOP_PARAMS  ?= NUM_BANKS=10

# The hardened slice's abstract and slow timing view once its flow has
# written them, else placeholders of the planned outline, pin windows and
# port budgets.
SLICE_ABSTRACT := $(TOP_ROOT)/build/rf_slice/rf_slice.lef
SLICE_VIEW     := $(TOP_ROOT)/build/rf_slice/rf_slice_slow.lib
TOP_SLICE_LEF  ?= $(or $(wildcard $(SLICE_ABSTRACT)),$(TOP_OUT)/placeholder/rf_slice.lef)
TOP_SLICE_LIB  ?= $(or $(wildcard $(SLICE_VIEW)),$(TOP_OUT)/placeholder/rf_slice_slow.lib)
PLACEHOLDER_WINDOW ?= 80.0

# ------------------------------------------------------------------------------
# Libraries: slow corner, RVT first so that it gives the flops
# ------------------------------------------------------------------------------

TOP_VT     ?= RVT LVT
TOP_VT_LEF ?= R L
TOP_LIBS   := $(foreach vt,$(TOP_VT), \
                $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# The reset synchronizers need the asynchronous-clear flop, so unlike the
# slice the top keeps DFFASR.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*

# ------------------------------------------------------------------------------
# Layout settings
# ------------------------------------------------------------------------------

TOP_PLACE_DENSITY ?= 0.50
TOP_MAX_WIRE      ?= 150
TOP_TRUNK_LAYERS  ?= M6-M7

# ------------------------------------------------------------------------------
# Content stamps: a stage reruns when its inputs' contents change
# ------------------------------------------------------------------------------

# $(call top_stamp,name,files,settings,earlier stages)
define top_stamp
$(TOP_STAMPS)/$(1).sum: TOP_FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|$(TOP_ROOT)/||'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of top $(1) changed"; fi
endef

TOP_FORCE:
.PHONY: TOP_FORCE

TOP_FLOW_FILES := $(sort $(wildcard $(TOP_ROOT)/flow/common/*.tcl)) \
                  $(addprefix $(TOP_ROOT)/flow/top/,setup.tcl timing.tcl fence.tcl)
TOP_VIEWS      := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB)
TOP_LAYOUT_SET := $(TOP_VT) $(TOP_DONT_USE) $(TOP_PLACE_DENSITY) $(TOP_MAX_WIRE) $(TOP_TRUNK_LAYERS)

$(eval $(call top_stamp,placeholder,$(TOP_ROOT)/flow/scripts/top_abstract.py,$(PLACEHOLDER_WINDOW)))
$(eval $(call top_stamp,synth,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_ROOT)/tools/synth.tcl,$(TOP_PARAMS) $(TOP_VT) $(TOP_DONT_USE),$(TOP_SLICE_LIB)))
$(eval $(call top_stamp,floorplan,$(TOP_OUT)/synth.v $(TOP_SDC) $(TOP_VIEWS) $(TOP_FLOW_FILES) $(addprefix $(TOP_ROOT)/flow/top/,floorplan.tcl pins.tcl pdn.tcl),$(TOP_LAYOUT_SET),$(TOP_OUT)/synth.v $(TOP_SLICE_LEF)))
$(eval $(call top_stamp,place,$(TOP_OUT)/1_floorplan.odb $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_FLOW_FILES) $(TOP_ROOT)/flow/top/place.tcl,$(TOP_LAYOUT_SET),$(TOP_OUT)/1_floorplan.odb))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM) FLOW_DIR=$(TOP_ROOT)/flow \
          FLOW_VT="$(TOP_VT)" FLOW_VT_LEF="$(TOP_VT_LEF)" FLOW_MACROS= FLOW_TOP_LAYER=M7 \
          TOP_RESULTS=$(TOP_OUT) TOP_REPORTS=$(TOP_OUT)/reports \
          TOP_NETLIST=$(TOP_OUT)/synth.v TOP_SDC=$(TOP_SDC) \
          TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
          TOP_DONT_USE="$(TOP_DONT_USE)" TOP_THREADS=$(THREADS) \
          TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) TOP_MAX_WIRE=$(TOP_MAX_WIRE) \
          TOP_TRUNK_LAYERS=$(TOP_TRUNK_LAYERS)

$(TOP_OUT)/placeholder/rf_slice.lef $(TOP_OUT)/placeholder/rf_slice_slow.lib &: $(TOP_STAMPS)/placeholder.sum
	@mkdir -p $(TOP_OUT)/placeholder
	$(PYTHON) $(TOP_ROOT)/flow/scripts/top_abstract.py --window-end $(PLACEHOLDER_WINDOW) \
	  --lef $(TOP_OUT)/placeholder/rf_slice.lef --lib $(TOP_OUT)/placeholder/rf_slice_slow.lib

$(TOP_OUT)/synth.v: $(TOP_STAMPS)/synth.sum
	@mkdir -p $(TOP_LOGS)
	@test -f $(TOP_SDC) || { echo "missing constraints $(TOP_SDC)"; exit 1; }
	SYNTH_TOP=nilgai_rf SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_OUT)/reports \
	SYNTH_STAGES=$(TOP_OUT)/stages SYNTH_SOURCES="$(TOP_SOURCES)" SYNTH_PARAMS="$(TOP_PARAMS)" \
	SYNTH_LIBS="$(TOP_LIBS)" SYNTH_MACRO_LIBS="$(TOP_SLICE_LIB)" SYNTH_BLACKBOXES=rf_slice \
	SYNTH_SDC=$(TOP_SDC) SYNTH_DONT_USE="$(TOP_DONT_USE)" $(RUN_SYNTH) > $(TOP_LOGS)/synth.log 2>&1 \
	  || { tail -20 $(TOP_LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|FLOW-046" $(TOP_LOGS)/synth.log || true

$(TOP_OUT)/1_floorplan.odb $(TOP_OUT)/1_floorplan.def &: $(TOP_STAMPS)/floorplan.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(call run_pnr,$(TOP_ROOT)/flow/top/floorplan.tcl,$(TOP_LOGS)/floorplan.log)
	@cat $(TOP_OUT)/reports/floorplan.txt

$(TOP_OUT)/2_place.odb $(TOP_OUT)/2_place.def &: $(TOP_STAMPS)/place.sum
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) $(call run_pnr,$(TOP_ROOT)/flow/top/place.tcl,$(TOP_LOGS)/place.log)
	@cat $(TOP_OUT)/reports/place_summary.txt

$(TOP_OUT)/bumps.toml: $(TOP_OUT)/1_floorplan.def $(TOP_ROOT)/flow/scripts/top_bumps.py
	$(PYTHON) $(TOP_ROOT)/flow/scripts/top_bumps.py $(TOP_OUT)/1_floorplan.def $@

$(TOP_OUT)/floorplan_check.txt: $(TOP_OUT)/2_place.def $(TOP_ROOT)/flow/scripts/top_floorplan_check.py
	$(PYTHON) $(TOP_ROOT)/flow/scripts/top_floorplan_check.py --def $(TOP_OUT)/2_place.def \
	  --slice-lef $(TOP_SLICE_LEF) --report $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-bumps top-check ci-top
top-synth:     $(TOP_OUT)/synth.v
top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-place:     $(TOP_OUT)/2_place.odb
top-bumps:     $(TOP_OUT)/bumps.toml
top-check:     $(TOP_OUT)/floorplan_check.txt
ci-top:        top-place top-bumps top-check
