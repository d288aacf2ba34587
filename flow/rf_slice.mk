# ------------------------------------------------------------------------------
# rf_slice.mk    Slice flow from RTL through global placement
# ------------------------------------------------------------------------------

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
SLICE_TOP    := rf_slice
SLICE_OUT    := $(ROOT)/build/rf_slice
STAMPS       := $(SLICE_OUT)/stamps
LOGS         := $(SLICE_OUT)/logs

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

SLICE_SOURCES ?= $(ROOT)/rtl/nilgai_rf_pkg.sv \
                 $(sort $(wildcard $(ROOT)/rtl/lib/*.sv)) \
                 $(sort $(wildcard $(ROOT)/rtl/slice/*.sv))
SLICE_SDC     ?= $(ROOT)/constraints/rf_slice/func.sdc
SLICE_PARAMS  ?= NUM_BANKS=10
SDC_HELPER_DIR ?= /opt/signoff
SLICE_SDC_ALL := $(sort $(SLICE_SDC) $(wildcard $(dir $(SLICE_SDC))*.sdc))

# ------------------------------------------------------------------------------
# Libraries: slow corner, RVT first so that it gives the flops
# ------------------------------------------------------------------------------

SLICE_VT      ?= RVT LVT
SLICE_VT_LEF  ?= R L
SLICE_MACROS  := fakeram_256x128 fakeram7_64x28
SLICE_LIBS    := $(foreach vt,$(SLICE_VT), \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)

# Cells without a scan twin, negative-edge and asynchronous flops, latches, and
# the small cells that crowd the rows
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# ------------------------------------------------------------------------------
# Content stamps: a stage reruns when its inputs' contents change
# ------------------------------------------------------------------------------

# $(call stamp,name,files,settings,earlier stages)
define stamp
$(STAMPS)/$(1).sum: FORCE $(4)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|$(ROOT)/||'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef

FORCE:
.PHONY: FORCE

# A saved database checked afresh; FLOW_CHECK_DB can name another one
FLOW_CHECK_DB ?= $(SLICE_OUT)/2_place.odb
export FLOW_CHECK_DB

FLOW_COMMON := $(sort $(wildcard $(ROOT)/flow/common/*.tcl)) $(ROOT)/flow/slice/settings.tcl

$(eval $(call stamp,synth,$(SLICE_SOURCES) $(SLICE_SDC_ALL) $(ROOT)/tools/synth.tcl,$(SLICE_PARAMS) $(SLICE_VT) $(SLICE_DONT_USE)))
$(eval $(call stamp,floorplan,$(SLICE_OUT)/synth.v $(SLICE_SDC_ALL) $(FLOW_COMMON) $(ROOT)/flow/slice/floorplan.tcl $(ROOT)/flow/scripts/slice_outline.py,$(SLICE_VT),$(SLICE_OUT)/synth.v))
$(eval $(call stamp,place,$(SLICE_OUT)/1_floorplan.odb $(SLICE_SDC_ALL) $(FLOW_COMMON) $(ROOT)/flow/slice/place.tcl $(ROOT)/flow/scripts/scan_chains.py,$(SLICE_VT),$(SLICE_OUT)/1_floorplan.odb))
$(eval $(call stamp,check,$(FLOW_CHECK_DB) $(SLICE_SDC_ALL) $(FLOW_COMMON) $(ROOT)/flow/slice/check.tcl,$(SLICE_VT),$(SLICE_OUT)/2_place.odb))
$(eval $(call stamp,equiv,$(SLICE_OUT)/2_place.v $(SLICE_SOURCES) $(ROOT)/tools/equiv.sh,$(SLICE_PARAMS),$(SLICE_OUT)/2_place.odb))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

export PLATFORM_DIR PYTHON
export FLOW_DIR      := $(ROOT)/flow
export FLOW_OUT      := $(SLICE_OUT)
export FLOW_TOP      := $(SLICE_TOP)
export FLOW_NETLIST  := $(SLICE_OUT)/synth.v
export FLOW_SDC      := $(SLICE_SDC)
export FLOW_VT       := $(SLICE_VT)
export FLOW_VT_LEF   := $(SLICE_VT_LEF)
export FLOW_MACROS   := $(SLICE_MACROS)
export FLOW_TOP_LAYER := M6

$(SLICE_OUT)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	@test -f $(SLICE_SDC) || { echo "missing constraints $(SLICE_SDC)"; exit 1; }
	SYNTH_TOP=$(SLICE_TOP) SYNTH_NETLIST=$@ SYNTH_REPORTS=$(SLICE_OUT)/reports \
	SYNTH_STAGES=$(SLICE_OUT)/stages SYNTH_SOURCES="$(SLICE_SOURCES)" SYNTH_PARAMS="$(SLICE_PARAMS)" \
	SYNTH_LIBS="$(SLICE_LIBS)" SYNTH_MACRO_LIBS="$(SLICE_MACRO_LIBS)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" $(RUN_SYNTH) > $(LOGS)/synth.log 2>&1 \
	  || { tail -20 $(LOGS)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(LOGS)/synth.log || true

$(SLICE_OUT)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call run_pnr,$(ROOT)/flow/slice/floorplan.tcl,$(LOGS)/floorplan.log)

$(SLICE_OUT)/2_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(LOGS)
	$(call run_pnr,$(ROOT)/flow/slice/place.tcl,$(LOGS)/place.log)
	@cat $(SLICE_OUT)/reports/place_summary.txt

$(SLICE_OUT)/2_place.v $(SLICE_OUT)/rf_slice.lef: $(SLICE_OUT)/2_place.odb

$(SLICE_OUT)/check.pass: $(STAMPS)/check.sum
	@rm -f $@
	$(call run_pnr,$(ROOT)/flow/slice/check.tcl,$(LOGS)/check.log)
	@touch $@

$(SLICE_OUT)/equiv.pass: $(STAMPS)/equiv.sum
	@rm -f $@
	EQUIV_TOP=$(SLICE_TOP) EQUIV_SOURCES="$(SLICE_SOURCES)" EQUIV_NETLIST=$(SLICE_OUT)/2_place.v \
	EQUIV_LIBS="$(SLICE_LIBS)" EQUIV_MACRO_LIBS="$(SLICE_MACRO_LIBS)" EQUIV_STAGES=$(SLICE_OUT)/stages \
	EQUIV_DIR=$(SLICE_OUT)/equiv EQUIV_REMOVE_PORTS=scan_out EQUIV_CONSTANTS="scan_en=0" \
	EQUIV_CLOCKS=clk $(RUN_EQUIV) > $(LOGS)/equiv.log 2>&1 || { tail -20 $(LOGS)/equiv.log; exit 1; }
	@tail -1 $(LOGS)/equiv.log
	@touch $@

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-equiv ci-slice
slice-synth:     $(SLICE_OUT)/synth.v
slice-floorplan: $(SLICE_OUT)/1_floorplan.odb
slice-place:     $(SLICE_OUT)/2_place.odb
slice-check:     $(SLICE_OUT)/check.pass
slice-equiv:     $(SLICE_OUT)/equiv.pass
ci-slice:        slice-check slice-equiv
