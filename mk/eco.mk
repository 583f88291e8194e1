# functional ECO of the slice
# The patch is applied to a copy of the sources, so that rtl/ keeps the base
# revision and make still rebuilds the base database. The ECO starts from the
# base revision's routed slice.
ECO_BUILD := $(BUILD)/eco
ECO_RTL_fpi_slice := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_fpi_slice))
ECO_SETUP := $(call SETUP,fpi_slice) $(call SETUP,eco/fpi_slice)

$(ECO_BUILD)/rtl/patched: eco/rtl.patch $(wildcard rtl/*.sv)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch --quiet --strip=1 --directory=$(ECO_BUILD) < eco/rtl.patch
	touch $@

eco-rtl: $(ECO_BUILD)/rtl/patched

eco-synth-fpi_slice: eco-rtl
	$(call run_stage,eco/fpi_slice,synth,$(ECO_BUILD)/fpi_slice/1_synth.v,$(ECO_RTL_fpi_slice) flow/synth.tcl $(ECO_SETUP),RTL="$(ECO_RTL_fpi_slice)" $(YOSYS) -c flow/synth.tcl)

# The patched block takes the place of the routed one, and the flow's own
# post-route repair and final stage run on it, with one round of repair.
eco-final-fpi_slice: eco-synth-fpi_slice abstract-fpi_slice
	$(call run_stage,eco/fpi_slice,route,$(ECO_BUILD)/fpi_slice/5_route.odb,$(call STAMP,eco/fpi_slice,synth) $(call STAMP,fpi_slice,final) $(call STAMP,fpi_slice,abstract) flow/eco_functional.tcl flow/eco_cones.tcl flow/clock_leaves.tcl flow/checks.tcl flow/report.tcl $(call SDC,fpi_slice) $(ECO_SETUP),$(OPENROAD) flow/eco_functional.tcl)
	$(call run_stage,eco/fpi_slice,eco,$(ECO_BUILD)/fpi_slice/5_2_eco.odb,$(call STAMP,eco/fpi_slice,route) flow/eco.tcl flow/eco/fpi_slice/eco.tcl flow/checks.tcl flow/report.tcl $(call SDC,fpi_slice) $(ECO_SETUP),ECO_EXTRACT=1 $(OPENROAD) flow/eco.tcl && ECO_ROUND=1 $(OPENROAD) flow/eco.tcl)
	$(call run_stage,eco/fpi_slice,final,$(ECO_BUILD)/fpi_slice/6_final.gds,$(call STAMP,eco/fpi_slice,eco) flow/final.tcl flow/gds.py flow/checks.tcl $(ECO_SETUP),$(OPENROAD) flow/final.tcl)

.PHONY: eco-rtl eco-synth-fpi_slice eco-final-fpi_slice

# The ECO slice's abstract, one session a corner, for the top's ECO revision. The
# top keeps the wires it routed against the base abstract, so the ECO's
# obstructions must lie inside the base's.
eco-abstract-fpi_slice: eco-final-fpi_slice
	$(call run_stage,eco/fpi_slice,abstract,$(ECO_BUILD)/fpi_slice/abstract/fpi_slice_ff.lib,$(call STAMP,eco/fpi_slice,final) $(call STAMP,fpi_slice,abstract) flow/abstract.tcl scripts/check_abstract_envelope.py $(call SDC,fpi_slice) $(ECO_SETUP),\
	  for corner in ss tt ff; do CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; done && \
	  python3 scripts/check_abstract_envelope.py $(BUILD)/fpi_slice/abstract/fpi_slice.lef $(ECO_BUILD)/fpi_slice/abstract/fpi_slice.lef)

# The top's ECO revision keeps the base top's layout and merges its GDS with the
# ECO slice's. Its design description is written by scripts/eco_design.py.
ECO_TOP_SETUP := $(call SETUP,fpi_top) flow/eco/fpi_top/setup.tcl
eco-final-fpi_top: eco-abstract-fpi_slice final-fpi_top eco-rtl eco-tb
	$(call run_stage,eco/fpi_top,final,$(ECO_BUILD)/fpi_top/6_final.gds,$(call STAMP,fpi_top,final) $(call STAMP,eco/fpi_slice,final) $(call STAMP,eco/fpi_slice,abstract) flow/eco_top.tcl flow/eco_top.py flow/gds.py flow/checks.tcl $(ECO_TOP_SETUP),\
	  $(OPENROAD) flow/eco_top.tcl && python3 flow/eco_top.py)

designs/fpi_top_eco.json: design.json scripts/eco_design.py
	python3 scripts/eco_design.py

.PHONY: eco-abstract-fpi_slice eco-final-fpi_top

# The envelope check must fail on an abstract whose obstructions reach 45 nm
# further north than the base's, as the first ECO slice's did.
check-bad-inputs-envelope: abstract-fpi_slice
	@mkdir -p $(BUILD)/checks
	@awk '/^  OBS/ { inside = 1 } inside && $$1 == "RECT" { $$5 = sprintf("%.3f", $$5 + 0.045); $$0 = "     " $$0 } { print }' \
	  $(BUILD)/fpi_slice/abstract/fpi_slice.lef > $(BUILD)/checks/fpi_slice_envelope_bad.lef
	@if python3 scripts/check_abstract_envelope.py $(BUILD)/fpi_slice/abstract/fpi_slice.lef $(BUILD)/checks/fpi_slice_envelope_bad.lef; then \
	  echo "the envelope check passed an abstract that reaches outside the base's"; exit 1; fi
	@echo "the envelope check failed the bad abstract"

.PHONY: check-bad-inputs-envelope
