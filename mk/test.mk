CI_DIR := $(BUILD)/ci
SIGNOFF_CI := $(BUILD)/signoff-ci
SIGNOFF_CORES ?= 4
CI_JOBS ?= 3
MUTANTS ?= 0

# the longest step first, since make starts them in this order
CI_STEPS := bench-fpi_top
ifeq ($(MUTANTS),1)
CI_STEPS += mutants-fpi_top
endif
CI_STEPS += coverage-fpi_top bench-fpi_search bench-fpi_slice
CI_STEPS += $(foreach level,$(LEVELS),synth-$(level))
CI_STEPS += early-fpi_top early-fpi_search
CI_STEPS += gplace-fpi_slice early-fpi_slice floorplan-fpi_slice
CI_STEPS += eco-rtl eco-tb bench-fpi_top_eco bench-fpi_slice_eco
CI_STEPS += eco-synth-fpi_slice early-fpi_slice_eco
CI_STEPS += model

# Each step keeps its outcome in a file and never stops make, so that every step
# runs and the summary counts them all. A step whose input step failed is failed
# without running.
# $(1) step, $(2) command, $(3) steps it needs
define ci_step
	@mkdir -p $(CI_DIR)
	@log=$(CI_DIR)/$(1).log; \
	missing=""; \
	for need in $(3); do \
	  grep -qx passed $(CI_DIR)/$$need.outcome 2>/dev/null || missing="$$missing $$need"; \
	done; \
	start=$$(date +%s); \
	if [ -n "$$missing" ]; then \
	  echo "not run, because these steps failed:$$missing" > $$log; \
	  outcome=failed; \
	elif ( $(2) ) > $$log 2>&1; then \
	  outcome=passed; \
	else \
	  outcome=failed; \
	fi; \
	echo $$outcome > $(CI_DIR)/$(1).outcome; \
	echo "$$outcome $(1) in $$(( $$(date +%s) - start )) s, log in $$log"; \
	if [ $$outcome = failed ]; then tail -n 12 $$log | sed 's/^/    /'; fi
endef

test:
	@rm -rf $(CI_DIR)
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix ci-,$(CI_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qx passed $(CI_DIR)/$$step.outcome 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "failed: $$step"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# lock, design and bench on the sources
SOURCE_CHECKS := lock,design,bench

ci-bench-%:
	$(call ci_step,bench-$*,signoff run signoff/$*.toml --only $(SOURCE_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/$*)

# line and branch coverage of the benches, from RTL freeze on
ci-coverage-fpi_top: ci-bench-fpi_top
	$(call ci_step,coverage-fpi_top,signoff run signoff/fpi_top.toml --only coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_top-coverage,bench-fpi_top)

ci-mutants-fpi_top: ci-bench-fpi_top
	$(call ci_step,mutants-fpi_top,signoff run signoff/fpi_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_top-mutants,bench-fpi_top)

# synthesis
ci-synth-%:
	$(call ci_step,synth-$*,$(MAKE) --no-print-directory synth-$*)

# constraints held to the limits, on the synthesized netlist
ci-early-fpi_top: ci-synth-fpi_top
	$(call ci_step,early-fpi_top,signoff run signoff/fpi_top.toml --early $(BUILD)/fpi_top/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_top-early,synth-fpi_top)

ci-early-fpi_search: ci-synth-fpi_search
	$(call ci_step,early-fpi_search,signoff run signoff/fpi_search.toml --early $(BUILD)/fpi_search/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_search-early,synth-fpi_search)

# The slice goes through global placement, whose stage stops on a constraint that
# matches nothing, an unconstrained endpoint, a macro out of place or an open supply.
ci-gplace-fpi_slice: ci-synth-fpi_slice
	$(call ci_step,gplace-fpi_slice,$(MAKE) --no-print-directory gplace-fpi_slice,synth-fpi_slice)

ci-early-fpi_slice: ci-gplace-fpi_slice
	$(call ci_step,early-fpi_slice,signoff run signoff/fpi_slice.toml --early $(BUILD)/fpi_slice/3_1_gplace.odb -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_slice-early,gplace-fpi_slice)

ci-floorplan-fpi_slice: ci-gplace-fpi_slice
	$(call ci_step,floorplan-fpi_slice,scripts/check_floorplan.sh fpi_slice $(BUILD)/fpi_slice/3_1_gplace.odb,gplace-fpi_slice)

# ECO revision, on the patched copies of the sources and of the top's testbench
ci-eco-rtl:
	$(call ci_step,eco-rtl,$(MAKE) --no-print-directory eco-rtl)

ci-eco-tb:
	$(call ci_step,eco-tb,$(MAKE) --no-print-directory eco-tb)

ci-bench-fpi_top_eco: ci-eco-rtl ci-eco-tb
	$(call ci_step,bench-fpi_top_eco,signoff run signoff/fpi_top_eco.toml --only $(SOURCE_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_top_eco,eco-rtl eco-tb)

ci-bench-fpi_slice_eco: ci-eco-rtl
	$(call ci_step,bench-fpi_slice_eco,signoff run signoff/fpi_slice_eco.toml --only $(SOURCE_CHECKS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_slice_eco,eco-rtl)

ci-eco-synth-fpi_slice: ci-eco-rtl
	$(call ci_step,eco-synth-fpi_slice,$(MAKE) --no-print-directory eco-synth-fpi_slice,eco-rtl)

ci-early-fpi_slice_eco: ci-eco-synth-fpi_slice
	$(call ci_step,early-fpi_slice_eco,signoff run signoff/fpi_slice_eco.toml --early $(ECO_BUILD)/fpi_slice/1_synth.v -j $(SIGNOFF_CORES) --out $(SIGNOFF_CI)/fpi_slice_eco-early,eco-synth-fpi_slice)

# reference model; a discovery that finds no test fails
ci-model:
	$(call ci_step,model,python3 -m unittest discover -v -s model -t . 2>&1 | tee $(CI_DIR)/model.tests; grep -Eq '^OK' $(CI_DIR)/model.tests && grep -Eq '^Ran [1-9][0-9]* tests? ' $(CI_DIR)/model.tests)

.PHONY: test
