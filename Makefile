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
# Protocol models, outside CI
# ------------------------------------------------------------------------------

.PHONY: model
model:
	$(MAKE) -f model/model.mk model
