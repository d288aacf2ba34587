# ------------------------------------------------------------------------------
# rf_slice.mk    Slice flow from RTL to GDS, views and sign-off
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
# Routing and views
# ------------------------------------------------------------------------------

# Detailed routing runs on its own thread count
ROUTE_THREADS ?= 8

# Views come from the final database with extracted parasitics. An early
# set can be written from the tree: VIEW_DB=$(SLICE_OUT)/3_cts.odb VIEW_SPEF=
VIEW_CORNERS := slow fast typ
VIEW_DB      ?= $(SLICE_OUT)/6_final.odb
VIEW_SPEF    ?= yes
VIEW_SDC     := $(SLICE_OUT)/sdc/views/func.sdc

SIGNOFF_OUT    := $(ROOT)/build/signoff/rf_slice
SIGNOFF_INPUTS := $(ROOT)/signoff/rf_slice.toml $(ROOT)/signoff/rf_slice.limits.toml $(ROOT)/designs/rf_slice.json \
                  $(wildcard $(ROOT)/tb/*.sv $(ROOT)/model/ref/*.sv $(ROOT)/model/macros/*.v $(ROOT)/rtl/top/*.sv)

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
FLOW_CLOSURE := $(FLOW_COMMON) $(ROOT)/flow/slice/closure.tcl $(ROOT)/flow/slice/summary.tcl \
                $(ROOT)/flow/slice/modes.tcl

$(eval $(call stamp,cts,$(SLICE_OUT)/2_place.odb $(SLICE_SDC_ALL) $(FLOW_CLOSURE) $(ROOT)/flow/slice/cts.tcl,$(SLICE_VT),$(SLICE_OUT)/2_place.odb))
$(eval $(call stamp,groute,$(SLICE_OUT)/3_cts.odb $(SLICE_SDC_ALL) $(FLOW_CLOSURE) $(ROOT)/flow/slice/groute.tcl,$(SLICE_VT),$(SLICE_OUT)/3_cts.odb))
$(eval $(call stamp,route,$(SLICE_OUT)/4_groute.odb $(SLICE_SDC_ALL) $(FLOW_CLOSURE) $(ROOT)/flow/slice/route.tcl,$(SLICE_VT) $(ROUTE_THREADS),$(SLICE_OUT)/4_groute.odb))
$(eval $(call stamp,finish,$(SLICE_OUT)/5_route.odb $(SLICE_SDC_ALL) $(FLOW_CLOSURE) $(ROOT)/flow/slice/finish.tcl,$(SLICE_VT),$(SLICE_OUT)/5_route.odb))
$(eval $(call stamp,gds,$(SLICE_OUT)/final.def $(ROOT)/flow/scripts/gds_merge.py,$(SLICE_VT_LEF),$(SLICE_OUT)/final.def))
$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamp,view_$(corner),$(VIEW_DB) $(VIEW_SDC) $(FLOW_CLOSURE) $(ROOT)/flow/slice/views.tcl $(if $(VIEW_SPEF),$(SLICE_OUT)/6_final_$(corner).spef),$(SLICE_VT),$(VIEW_DB) $(VIEW_SDC))))
$(eval $(call stamp,signoff,$(SLICE_SOURCES) $(SLICE_SDC_ALL) $(SLICE_OUT)/synth.v $(SLICE_OUT)/final.def $(SLICE_OUT)/final.gds $(SIGNOFF_INPUTS),,$(SLICE_OUT)/final.gds $(SLICE_OUT)/final.def))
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
export FLOW_SHIFT_SDC := $(ROOT)/constraints/rf_slice/shift.sdc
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
	@$(call check_synth,$(LOGS)/synth.log)

$(SLICE_OUT)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	@mkdir -p $(LOGS)
	$(call run_pnr,$(ROOT)/flow/slice/floorplan.tcl,$(LOGS)/floorplan.log)

$(SLICE_OUT)/2_place.odb: $(STAMPS)/place.sum
	@mkdir -p $(LOGS)
	$(call run_pnr,$(ROOT)/flow/slice/place.tcl,$(LOGS)/place.log)
	@cat $(SLICE_OUT)/reports/place_summary.txt

$(SLICE_OUT)/2_place.v: $(SLICE_OUT)/2_place.odb

$(SLICE_OUT)/3_cts.odb: $(STAMPS)/cts.sum
	$(call run_pnr,$(ROOT)/flow/slice/cts.tcl,$(LOGS)/cts.log)
	@cat $(SLICE_OUT)/reports/cts_summary.txt

$(SLICE_OUT)/4_groute.odb: $(STAMPS)/groute.sum
	$(call run_pnr,$(ROOT)/flow/slice/groute.tcl,$(LOGS)/groute.log)
	@cat $(SLICE_OUT)/reports/groute_summary.txt

$(SLICE_OUT)/5_route.odb: $(STAMPS)/route.sum
	$(call run_pnr_threads,$(ROOT)/flow/slice/route.tcl,$(LOGS)/route.log,$(ROUTE_THREADS))
	@cat $(SLICE_OUT)/reports/route_summary.txt

FINAL_FILES := $(SLICE_OUT)/final.def $(SLICE_OUT)/final.v \
               $(foreach corner,$(VIEW_CORNERS),$(SLICE_OUT)/6_final_$(corner).spef) \
               $(SLICE_OUT)/rf_slice_func.sdc $(SLICE_OUT)/rf_slice_shift.sdc
$(FINAL_FILES): $(SLICE_OUT)/6_final.odb
$(SLICE_OUT)/6_final.odb: $(STAMPS)/finish.sum
	$(call run_pnr,$(ROOT)/flow/slice/finish.tcl,$(LOGS)/finish.log)
	@cat $(SLICE_OUT)/reports/final_summary.txt

$(SLICE_OUT)/final.gds: $(STAMPS)/gds.sum
	$(PYTHON_EXE) $(ROOT)/flow/scripts/gds_merge.py --def $(SLICE_OUT)/final.def \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  $(foreach flavor,$(SLICE_VT_LEF),--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  $(foreach macro,$(SLICE_MACROS),--lef $(PLATFORM_DIR)/lef/$(macro).lef) \
	  $(foreach flavor,$(SLICE_VT_LEF),--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --black-box 'fake.*' --out $@ > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }

# The picture is drawn by the open tool from the DEF, offscreen
$(ROOT)/doc/images/rf_slice.png: $(SLICE_OUT)/final.def $(ROOT)/flow/slice/image.tcl
	@mkdir -p $(@D)
	FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(ROOT)/flow/slice/image.tcl > $(LOGS)/image.log 2>&1 \
	  || { tail -5 $(LOGS)/image.log; exit 1; }

# View constraints: the mode's files without the ports' driving cell
$(SLICE_OUT)/sdc/views/func.sdc: $(SLICE_SDC_ALL)
	@mkdir -p $(@D)
	for file in $(SLICE_SDC_ALL); do grep -v '^set_driving_cell' $$file > $(@D)/$$(basename $$file); done

$(SLICE_OUT)/rf_slice_%.lib: $(STAMPS)/view_%.sum
	FLOW_VIEW_CORNER=$* FLOW_VIEW_DB=$(VIEW_DB) FLOW_VIEW_SDC=$(VIEW_SDC) \
	FLOW_VIEW_SPEF=$(if $(VIEW_SPEF),$(SLICE_OUT)/6_final_$*.spef) \
	  $(call run_pnr,$(ROOT)/flow/slice/views.tcl,$(LOGS)/views_$*.log)
$(SLICE_OUT)/rf_slice.lef: $(SLICE_OUT)/rf_slice_slow.lib

# One whole sign-off run at a time: it takes 20 minutes or more
$(SIGNOFF_OUT)/report.json: $(STAMPS)/signoff.sum
	cd $(ROOT) && signoff run signoff/rf_slice.toml -j $(THREADS) --out $(SIGNOFF_OUT) > $(LOGS)/signoff.log 2>&1; \
	  status=$$?; tail -3 $(LOGS)/signoff.log; test -f $@ && exit $$status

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

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-groute slice-route slice-final \
        slice-gds slice-views slice-image slice-signoff slice-check slice-equiv ci-slice
slice-synth:     $(SLICE_OUT)/synth.v
slice-floorplan: $(SLICE_OUT)/1_floorplan.odb
slice-place:     $(SLICE_OUT)/2_place.odb
slice-cts:       $(SLICE_OUT)/3_cts.odb
slice-groute:    $(SLICE_OUT)/4_groute.odb
slice-route:     $(SLICE_OUT)/5_route.odb
slice-final:     $(SLICE_OUT)/6_final.odb
slice-gds:       $(SLICE_OUT)/final.gds
slice-views:     $(foreach corner,$(VIEW_CORNERS),$(SLICE_OUT)/rf_slice_$(corner).lib) $(SLICE_OUT)/rf_slice.lef
slice-image:     $(ROOT)/doc/images/rf_slice.png
slice-signoff:   slice-views $(SIGNOFF_OUT)/report.json
slice-check:     $(SLICE_OUT)/check.pass
slice-equiv:     $(SLICE_OUT)/equiv.pass
ci-slice:        slice-check slice-equiv
