# whole sign-off of every level, then the project's own checks
# The partitions run before the top, whose levels check reads their runs. Only
# SIGNOFF PASS counts as passed. A failing step never stops the others, and the
# summary counts them all.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_JOBS ?= 4
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs, for a build whose
# figures are to be committed.
SIGNOFF_FLAGS ?=
# The ECO revision's levels: the slice after the functional ECO, and the top on
# it with its own layout unchanged. The search partition is the base revision's.
ECO_LEVELS := fpi_slice_eco fpi_top_eco
SIGNOFF_LEVELS := $(LEVELS) $(ECO_LEVELS)
SIGNOFF_STEPS := $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)) \
  $(foreach level,$(LEVELS),check-layout-$(level)) \
  scan-shift scan-shift-eco four-state four-state-eco check-flat-timing check-clock-tree \
  check-flat-timing-eco check-clock-tree-eco views views-eco

signoff-fpi_top: signoff-fpi_search signoff-fpi_slice

# $(1) configuration
define signoff_level
	@mkdir -p $(SIGNOFF_DIR)
	@signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$(1) > $(SIGNOFF_DIR)/$(1).log 2>&1; \
	if tail -n 1 $(SIGNOFF_DIR)/$(1).log | grep -q '^SIGNOFF PASS'; then \
	  echo passed > $(SIGNOFF_DIR)/signoff-$(1).outcome; else echo failed > $(SIGNOFF_DIR)/signoff-$(1).outcome; fi; \
	tail -n 1 $(SIGNOFF_DIR)/$(1).log
endef

signoff-fpi_slice_eco: eco-final-fpi_slice
	$(call signoff_level,fpi_slice_eco)

signoff-fpi_top_eco: eco-final-fpi_top signoff-fpi_slice_eco signoff-fpi_search
	$(call signoff_level,fpi_top_eco)

signoff-%: final-%
	$(call signoff_level,$*)

# With make -j2 a partition's run starts once its own build is done, beside the
# top's build.
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/*.outcome
	@$(MAKE) --no-print-directory -k $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level))
	@for step in $(filter-out $(foreach level,$(SIGNOFF_LEVELS),signoff-$(level)),$(SIGNOFF_STEPS)); do \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    echo passed > $(SIGNOFF_DIR)/$$step.outcome; else echo failed > $(SIGNOFF_DIR)/$$step.outcome; fi; \
	  echo "$$(cat $(SIGNOFF_DIR)/$$step.outcome) $$step, log in $(SIGNOFF_DIR)/$$step.log"; \
	done
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  grep -qx passed $(SIGNOFF_DIR)/$$step.outcome 2>/dev/null || { echo "not passed: $$step"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: signoff
