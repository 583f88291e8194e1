TIMING_CHECK_DIR := $(BUILD)/checks
TIMING_INPUTS := $(BUILD)/signoff
TIMING_TIMEOUT ?= 3600
TIMING_STA := timeout $(TIMING_TIMEOUT) sta -threads 2 -no_init -exit
TIMING_OPENROAD := timeout $(TIMING_TIMEOUT) openroad -threads 2 -no_init -exit
TIMING_CORNERS := SS FF
TIMING_MODES := func shift

# Development views are written from each level's tree database with estimated
# parasitics. Only the dev-* targets and the bad-input cases read them.
TIMING_DEV_DIR := $(TIMING_CHECK_DIR)/dev
TIMING_DEV_STAGE ?= 4_cts

# One sta session, with $$reports and $$environment set by the caller. It passes
# only when sta ends cleanly and its verdict file says PASS.
# $(1) script
define timing_sta_session
rm -rf $$reports; \
mkdir -p $$reports; \
if env $$environment CHECK_REPORTS=$$reports $(TIMING_STA) $(1) > $$reports/log.txt 2>&1 \
    && [ "$$(tail -n 1 $$reports/verdict.txt 2>/dev/null)" = PASS ]; then \
  echo "pass $$reports"; \
else \
  echo "FAIL $$reports, log in $$reports/log.txt"; \
  grep '^problem' $$reports/log.txt | head -n 5 | sed 's/^/    /'; \
  failed=1; \
fi
endef

# $(1) inputs, $(2) reports
define flat_timing_runs
failed=0; \
for corner in $(TIMING_CORNERS); do \
  for mode in $(TIMING_MODES); do \
    reports=$(2)/$${corner}_$$mode; \
    environment="CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_INPUTS=$(1)"; \
    $(call timing_sta_session,scripts/flat_timing.tcl); \
  done; \
done; \
[ $$failed -eq 0 ]
endef

# The specification's limits bind the flat design at SS. The fast corner and each
# level on its own are measured for the record.
# $(1) inputs, $(2) reports
define clock_tree_runs
failed=0; \
for corner in $(TIMING_CORNERS); do \
  for design in flat $(LEVELS); do \
    judged=0; \
    if [ $$design = flat ] && [ $$corner = SS ]; then judged=1; fi; \
    reports=$(2)/$${design}_$$corner; \
    environment="CHECK_CORNER=$$corner CHECK_DESIGN=$$design CHECK_JUDGED=$$judged CHECK_INPUTS=$(1)"; \
    $(call timing_sta_session,scripts/clock_tree.tcl); \
  done; \
done; \
[ $$failed -eq 0 ]
endef

check-flat-timing:
	@$(call flat_timing_runs,$(TIMING_INPUTS),$(TIMING_CHECK_DIR)/flat_timing)

check-clock-tree:
	@$(call clock_tree_runs,$(TIMING_INPUTS),$(TIMING_CHECK_DIR)/clock_tree)

# the ECO revision: the top's and the slice's ECO runs with the base search partition's
ECO_TIMING_INPUTS := $(TIMING_CHECK_DIR)/eco/inputs
eco-timing-inputs:
	@mkdir -p $(ECO_TIMING_INPUTS)
	@ln -sfn ../../../signoff/fpi_top_eco $(ECO_TIMING_INPUTS)/fpi_top
	@ln -sfn ../../../signoff/fpi_slice_eco $(ECO_TIMING_INPUTS)/fpi_slice
	@ln -sfn ../../../signoff/fpi_search $(ECO_TIMING_INPUTS)/fpi_search

check-flat-timing-eco: eco-timing-inputs
	@$(call flat_timing_runs,$(ECO_TIMING_INPUTS),$(TIMING_CHECK_DIR)/eco/flat_timing)

check-clock-tree-eco: eco-timing-inputs
	@$(call clock_tree_runs,$(ECO_TIMING_INPUTS),$(TIMING_CHECK_DIR)/eco/clock_tree)

# The cases break copies of the development views, which make dev-views-timing writes.
check-bad-inputs-timing:
	@TIMING_STA="$(TIMING_STA)" scripts/check_timing_bad_inputs.sh $(TIMING_DEV_DIR) $(TIMING_CHECK_DIR)/bad

# development runs on the views below
dev-views-timing: $(addprefix timing-dev-view-,$(LEVELS))

timing-dev-view-%:
	@mkdir -p $(TIMING_CHECK_DIR)
	@if LEVEL=$* VIEW_STAGE=$(or $(TIMING_DEV_STAGE_$*),$(TIMING_DEV_STAGE)) VIEW_DIR=$(TIMING_DEV_DIR)/$* \
	    $(TIMING_OPENROAD) scripts/flat_dev_views.tcl > $(TIMING_CHECK_DIR)/dev_view_$*.log 2>&1; then \
	  echo "dev view $*: $$(cat $(TIMING_DEV_DIR)/$*/source.txt)"; \
	else \
	  tail -n 5 $(TIMING_CHECK_DIR)/dev_view_$*.log; \
	  echo "dev view $*: failed, log in $(TIMING_CHECK_DIR)/dev_view_$*.log"; \
	  exit 1; \
	fi

dev-check-flat-timing:
	@$(call flat_timing_runs,$(TIMING_DEV_DIR),$(TIMING_CHECK_DIR)/dev_flat_timing)

dev-check-clock-tree:
	@$(call clock_tree_runs,$(TIMING_DEV_DIR),$(TIMING_CHECK_DIR)/dev_clock_tree)

.PHONY: eco-timing-inputs check-flat-timing-eco check-clock-tree-eco check-flat-timing check-clock-tree check-bad-inputs-timing dev-views-timing dev-check-flat-timing dev-check-clock-tree
