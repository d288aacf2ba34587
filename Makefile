# ------------------------------------------------------------------------------
# Makefile    Nilgai-RF checks, layout, sign-off and hand-off
# ------------------------------------------------------------------------------

SLICE_MK   := flow/rf_slice.mk
TOP_MK     := flow/nilgai_rf.mk
CHECKS_MK  := scripts/checks/checks.mk
NETLIST_MK := tests/netlist/netlist.mk
HANDOFF    := build/handoff

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
ci:
	bash scripts/ci_steps.sh

# ------------------------------------------------------------------------------
# Layout through global placement
# ------------------------------------------------------------------------------

.PHONY: slice top
slice:
	$(MAKE) -f $(SLICE_MK) ci-slice

top: slice
	$(MAKE) -f $(TOP_MK) ci-top

# ------------------------------------------------------------------------------
# Both levels to GDS, sign-off and the project's own checks
# ------------------------------------------------------------------------------

# The slice's whole sign-off run must end before the top's, whose levels
# check reads it. Every step runs even when an earlier check fails, and the
# target fails at the end if any did.
.PHONY: signoff signoff-slice signoff-top own-checks
signoff:
	status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

# Sign-off compares the committed views with the hand-off copies, so each
# level's hand-off folder is built ahead of its run.
signoff-slice:
	$(MAKE) -f $(SLICE_MK) slice-gds slice-views
	python3 scripts/handoff.py --out $(HANDOFF) --level rf_slice
	$(MAKE) -f $(SLICE_MK) slice-signoff

signoff-top:
	$(MAKE) -f $(TOP_MK) top-gds top-views
	python3 scripts/handoff.py --out $(HANDOFF) --level nilgai_rf
	$(MAKE) -f $(TOP_MK) top-signoff

own-checks:
	status=0; \
	for target in floorplan-check targets flat-timing ir; do \
	  $(MAKE) -f $(CHECKS_MK) $$target || status=1; \
	done; \
	for target in scan-slice scan-top xcheck bist-netlist; do \
	  $(MAKE) -f $(NETLIST_MK) $$target || status=1; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Hand-off views of both levels
# ------------------------------------------------------------------------------

# The committed abstracts under views/ are copies of the hand-off ones;
# views-update renews them after a layout change.
COMMITTED_VIEWS := views/rf_slice/rf_slice.lef

.PHONY: handoff views-update
handoff:
	$(MAKE) -f $(SLICE_MK) slice-gds slice-views
	$(MAKE) -f $(TOP_MK) top-gds top-views
	python3 scripts/handoff.py --out $(HANDOFF) $(if $(RUN),--run $(RUN))

views-update: handoff
	for view in $(COMMITTED_VIEWS); do \
	  mkdir -p $$(dirname $$view); \
	  cp $(HANDOFF)/$${view#views/} $$view; \
	done

# ------------------------------------------------------------------------------
# Read-back of the hand-off views, as an integrator reads them
# ------------------------------------------------------------------------------

# Each level's abstract against its GDS in KLayout, and its slow Liberty view
# with its final netlist and slow SPEF in OpenSTA. The faults target plants a
# moved pin in a copy of the slice's abstract and a renamed pin in a copy of
# its Liberty, and fails unless both read-backs fail.
READBACK    := build/readback
KIT_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_SS_LIBS := $(foreach vt,RVT LVT SLVT,$(KIT_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(KIT_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(KIT_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                 $(KIT_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
               $(KIT_NLDM)/fakeram_256x128.lib $(KIT_NLDM)/fakeram7_64x28.lib
# $(call lef_readback,level,lef,report)
lef_readback = $(PYTHON_EXE) scripts/handoff_readback.py --cell $(1) --lef $(2) \
                 --gds $(HANDOFF)/$(1)/$(1).gds --netlist $(HANDOFF)/$(1)/$(1).v --report $(3)
# $(call lib_readback,level,lib,kit and level libs,report)
lib_readback = READBACK_LEVEL=$(1) READBACK_LIB=$(2) READBACK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
                 READBACK_SPEF=$(firstword $(wildcard $(HANDOFF)/$(1)/$(1)_slow.spef $(HANDOFF)/$(1)/$(1).spef)) \
                 READBACK_KIT_LIBS="$(3)" READBACK_REPORT=$(4) \
                 sta -no_init -no_splash -exit scripts/handoff_liberty.tcl > $(4).log 2>&1

.PHONY: handoff-readback handoff-readback-faults
handoff-readback:
	@mkdir -p $(READBACK)
	status=0; \
	$(call lef_readback,rf_slice,$(HANDOFF)/rf_slice/rf_slice.lef,$(READBACK)/rf_slice_lef.txt) || status=1; \
	$(call lef_readback,nilgai_rf,$(HANDOFF)/nilgai_rf/nilgai_rf.lef,$(READBACK)/nilgai_rf_lef.txt) || status=1; \
	$(call lib_readback,rf_slice,$(HANDOFF)/rf_slice/rf_slice_slow.lib,$(KIT_SS_LIBS),$(READBACK)/rf_slice_lib.txt) || status=1; \
	$(call lib_readback,nilgai_rf,$(HANDOFF)/nilgai_rf/nilgai_rf_slow.lib,$(KIT_SS_LIBS) $(HANDOFF)/rf_slice/rf_slice_slow.lib,$(READBACK)/nilgai_rf_lib.txt) || status=1; \
	tail -n 1 $(READBACK)/*_lib.txt; head -n 1 $(READBACK)/*_lef.txt; exit $$status

handoff-readback-faults:
	@mkdir -p $(READBACK)/faults
	@awk 'BEGIN{done=0} /^ *RECT / && !done {$$2=$$2+20; $$4=$$4+20; done=1} {print}' \
	  $(HANDOFF)/rf_slice/rf_slice.lef > $(READBACK)/faults/pin_moved.lef
	@! cmp -s $(READBACK)/faults/pin_moved.lef $(HANDOFF)/rf_slice/rf_slice.lef
	@if $(call lef_readback,rf_slice,$(READBACK)/faults/pin_moved.lef,$(READBACK)/faults/pin_moved.txt) > /dev/null; then \
	  echo "handoff-readback-faults: a moved pin passed"; exit 1; fi
	@sed '0,/pin("bist_done")/s//pin("bist_gone")/' $(HANDOFF)/rf_slice/rf_slice_slow.lib > $(READBACK)/faults/pin_renamed.lib
	@! cmp -s $(READBACK)/faults/pin_renamed.lib $(HANDOFF)/rf_slice/rf_slice_slow.lib
	@if $(call lib_readback,rf_slice,$(READBACK)/faults/pin_renamed.lib,$(KIT_SS_LIBS),$(READBACK)/faults/pin_renamed.txt); then \
	  echo "handoff-readback-faults: a renamed pin passed"; exit 1; fi
	@grep -h "FAIL" $(READBACK)/faults/pin_moved.txt $(READBACK)/faults/pin_renamed.txt
	@echo "handoff-readback-faults: a moved pin and a renamed pin both fail"

# ------------------------------------------------------------------------------
# Protocol models, outside CI
# ------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -f model/model.mk model
