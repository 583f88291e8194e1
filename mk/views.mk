# hand-off views, in a folder per revision
VIEWS := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES = $(1).gds $(1).lef $(1).v $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef)

# $(1) folder, $(2) level
define check_views
	@missing=0; \
	for file in $(call VIEW_FILES,$(2)); do \
	  if [ ! -s $(1)/$$file ]; then echo "views: $(1)/$$file is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] && echo "views: $(words $(call VIEW_FILES,$(2))) files in $(1)"
endef

# Liberty, LEF and SPEF come from flow/abstract.tcl in one session a corner, as the
# partitions' abstracts do. The SDC sessions read the slow corner's SPEF.
# $(1) build level, $(2) level, $(3) folder, $(4) inputs
define write_views
	$(call run_stage,$(1),views,$(3)/$(2).gds,$(4) flow/abstract.tcl flow/views.tcl flow/checks.tcl $(call SDC,$(2)),\
	  mkdir -p $(3) && \
	  for corner in $(VIEW_CORNERS); do CORNER=$$corner ABSTRACT_DIR=$(3) $(OPENROAD) flow/abstract.tcl || exit 1; done && \
	  for mode in $(VIEW_MODES); do MODE=$$mode VIEWS_DIR=$(3) $(OPENROAD) flow/views.tcl || exit 1; done && \
	  cp $(BUILD)/$(1)/6_final.v $(3)/$(2).v && \
	  cp $(BUILD)/$(1)/6_final.gds $(3)/$(2).gds)
	$(call check_views,$(3),$(2))
endef

# base revision
views-%: final-%
	$(call write_views,$*,$*,$(VIEWS)/base/$*,$(call STAMP,$*,final) $(call SETUP,$*))

check-views-%:
	$(call check_views,$(VIEWS)/base/$*,$*)

views: $(foreach level,$(LEVELS),views-$(level))

# ECO revision: the slice after the ECO, the top on it, and the base search partition
views-eco-fpi_slice: eco-final-fpi_slice
	$(call write_views,eco/fpi_slice,fpi_slice,$(VIEWS)/eco/fpi_slice,$(call STAMP,eco/fpi_slice,final) $(ECO_SETUP))

views-eco-fpi_top: eco-final-fpi_top
	$(call write_views,eco/fpi_top,fpi_top,$(VIEWS)/eco/fpi_top,$(call STAMP,eco/fpi_top,final) $(ECO_TOP_SETUP))

views-eco-fpi_search: views-fpi_search
	rm -rf $(VIEWS)/eco/fpi_search
	mkdir -p $(VIEWS)/eco
	cp -r $(VIEWS)/base/fpi_search $(VIEWS)/eco/fpi_search
	$(call check_views,$(VIEWS)/eco/fpi_search,fpi_search)

views-eco: views-eco-fpi_slice views-eco-fpi_top views-eco-fpi_search

.PHONY: views views-eco views-eco-fpi_slice views-eco-fpi_top views-eco-fpi_search
