SHELL := /bin/bash
BUILD := build
# Every stage runs at one pinned thread count, so that a rebuild repeats it exactly.
# Two partitions side by side then fill the machine's fifteen cores.
THREADS := 7
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys
PARTITIONS := fpi_search fpi_slice
LEVELS := $(PARTITIONS) fpi_top

.DEFAULT_GOAL := all

# sources of each level
SHARED_RTL := $(filter-out rtl/fpi_top% rtl/fpi_search% rtl/fpi_slice%,$(wildcard rtl/*.sv))
RTL_fpi_search := $(SHARED_RTL) $(wildcard rtl/fpi_search*.sv)
RTL_fpi_slice := $(SHARED_RTL) $(wildcard rtl/fpi_slice*.sv)
RTL_fpi_top := $(wildcard rtl/*.sv)

SHARED_SDC := $(filter-out constraints/fpi_top% constraints/fpi_search% constraints/fpi_slice%,$(wildcard constraints/*.sdc))
SDC = $(SHARED_SDC) $(wildcard constraints/$(1)_*.sdc)
SETUP = flow/setup.tcl flow/$(1)/setup.tcl
STAMP = $(BUILD)/$(1)/stamps/$(2)

# A stage runs again only when the sha256 of its inputs differs from its stamp,
# because a fresh checkout gives every file a new date. Each stage takes the
# stamp of the stage before it as an input.
# $(1) level, $(2) stage, $(3) output, $(4) inputs, $(5) command
define run_stage
	@mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/logs
	@sums=$$(sha256sum $(4)) || exit 1; \
	sum=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	stamp=$(call STAMP,$(1),$(2)); \
	log=$(BUILD)/$(1)/logs/$(2).log; \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $$stamp 2>/dev/null)" ]; then \
	  echo "$(2)-$(1): up to date"; \
	else \
	  echo "$(2)-$(1): running, log in $$log"; \
	  rm -f $$stamp; \
	  start=$$(date +%s); \
	  if ! ( export LEVEL=$(1); $(5) ) > $$log 2>&1; then \
	    tail -n 20 $$log; \
	    echo "$(2)-$(1): failed"; \
	    exit 1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo $$seconds > $(BUILD)/$(1)/logs/$(2).seconds; \
	  echo $$sum > $$stamp; \
	  echo "$(2)-$(1): done in $$seconds s"; \
	fi
endef

all: final-fpi_search final-fpi_slice final-fpi_top

synth-%:
	$(call run_stage,$*,synth,$(BUILD)/$*/1_synth.v,$(RTL_$*) flow/synth.tcl $(call SETUP,$*),RTL="$(RTL_$*)" $(YOSYS) -c flow/synth.tcl)

floorplan-fpi_top: abstract-fpi_search abstract-fpi_slice

floorplan-%: synth-%
	$(call run_stage,$*,floorplan,$(BUILD)/$*/2_floorplan.odb,$(call STAMP,$*,synth) $(if $(filter fpi_top,$*),$(foreach p,$(PARTITIONS),$(call STAMP,$(p),abstract))) flow/floorplan.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl $(call SETUP,$*),$(OPENROAD) flow/floorplan.tcl)

gplace-%: floorplan-%
	$(call run_stage,$*,gplace,$(BUILD)/$*/3_1_gplace.odb,$(call STAMP,$*,floorplan) flow/gplace.tcl $(wildcard flow/$*/port_region.tcl) flow/scan.tcl flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),$(OPENROAD) flow/gplace.tcl)

place-%: gplace-%
	$(call run_stage,$*,place,$(BUILD)/$*/3_place.odb,$(call STAMP,$*,gplace) flow/place.tcl flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),$(OPENROAD) flow/place.tcl)

cts-%: place-%
	$(call run_stage,$*,cts,$(BUILD)/$*/4_cts.odb,$(call STAMP,$*,place) flow/cts.tcl flow/clock_leaves.tcl $(if $(filter fpi_top,$*),flow/clock_balance.tcl) $(wildcard flow/$*/cts_trunk.tcl) flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),$(OPENROAD) flow/cts.tcl)

groute-%: cts-%
	$(call run_stage,$*,groute,$(BUILD)/$*/5_1_groute.odb,$(call STAMP,$*,cts) flow/groute.tcl flow/clock_leaves.tcl $(wildcard flow/$*/groute.tcl) flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),$(OPENROAD) flow/groute.tcl $(if $(filter fpi_top,$*),&& magick $(BUILD)/fpi_top/groute_congestion.ppm -scale 400% runs/fpi_top_west_congestion.png)$(if $(filter fpi_slice,$*),&& magick $(BUILD)/fpi_slice/groute_congestion.ppm -scale 300% PNG8:runs/fpi_slice_strip_congestion.png))

route-%: groute-%
	$(call run_stage,$*,route,$(BUILD)/$*/5_route.odb,$(call STAMP,$*,groute) flow/route.tcl flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),$(OPENROAD) flow/route.tcl)

# The routed block is extracted in an openroad session of its own, ahead of the
# first round of repair. The second round starts from the first one's extraction.
# A round that leaves router violations writes its block unrouted, and a new
# session routes it from the start.
eco-%: route-%
	$(call run_stage,$*,eco,$(BUILD)/$*/5_2_eco.odb,$(call STAMP,$*,route) flow/eco.tcl $(wildcard flow/$*/eco.tcl flow/$*/clock_arrivals.tcl flow/$*/shift_hold.tcl) flow/checks.tcl flow/report.tcl $(call SDC,$*) $(call SETUP,$*),\
	  ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl && \
	  for round in 1 2; do \
	    ECO_ROUND=$$round $(OPENROAD) flow/eco.tcl || exit 1; \
	    if [ -f $(BUILD)/$*/5_2_eco_unrouted.odb ]; then ECO_ROUND=$$round ECO_FULL_ROUTE=1 $(OPENROAD) flow/eco.tcl || exit 1; fi; \
	  done)

# one openroad session a corner, since a view written with several corners loaded gets the slow clock-to-output
abstract-%: final-%
	$(call run_stage,$*,abstract,$(BUILD)/$*/abstract/$*_ff.lib,$(call STAMP,$*,final) flow/abstract.tcl $(call SDC,$*) $(call SETUP,$*),for corner in ss tt ff; do CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done)

# eight colours keep the picture small enough to commit
picture-%: place-%
	$(call run_stage,$*,picture,runs/$*_placed.png,$(call STAMP,$*,place) flow/picture.tcl $(call SETUP,$*),QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl && magick $(BUILD)/$*/3_place.png -colors 8 PNG8:runs/$*_placed.png)

routed-picture-%: final-%
	$(call run_stage,$*,routed_picture,runs/$*_routed.png,$(call STAMP,$*,final) flow/picture.tcl $(call SETUP,$*),PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl && magick $(BUILD)/$*/6_final.png -colors 8 PNG8:runs/$*_routed.png)

pictures: $(foreach level,$(LEVELS),picture-$(level) routed-picture-$(level))

clean-%:
	rm -rf $(BUILD)/$*

.PHONY: all pictures

-include mk/test.mk
-include mk/final.mk
-include mk/views.mk
-include mk/checks_layout.mk
-include mk/checks_sim.mk
-include mk/checks_timing.mk
-include mk/signoff.mk
-include mk/eco.mk
-include mk/eco_bench.mk
