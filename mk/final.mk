# fill, final database, netlist and GDS
# The top's GDS takes in each partition's own.
final-fpi_top: $(foreach partition,$(PARTITIONS),final-$(partition))

final-%: eco-%
	$(call run_stage,$*,final,$(BUILD)/$*/6_final.gds,$(call STAMP,$*,eco) $(if $(filter fpi_top,$*),$(foreach partition,$(PARTITIONS),$(call STAMP,$(partition),final))) flow/final.tcl flow/gds.py flow/checks.tcl $(call SETUP,$*),$(OPENROAD) flow/final.tcl)

# The merge is run again without the technology LEF, whose vias the signal
# routes use, and without the RVT cells' GDS. Each run must fail.
gds-faults-%:
	@script=$(BUILD)/$*/logs/final_gds.sh; \
	test -f $$script || { echo "gds-faults-$*: no $$script, run final-$* first"; exit 1; }; \
	scratch=$$(mktemp -d); missed=0; \
	for fault in "s|/[^ ']*/asap7_tech_1x_201209.lef ||" "s|/[^ ']*/asap7sc7p5t_28_R_220121a.gds ||"; do \
	  sed -e "$$fault" -e "s|out_file='[^']*'|out_file='$$scratch/fault.gds'|" $$script > $$scratch/fault.sh; \
	  if cmp -s $$script $$scratch/fault.sh; then echo "gds-faults-$*: $$fault changes nothing"; missed=1; \
	  elif sh $$scratch/fault.sh > $$scratch/fault.log 2>&1; then echo "gds-faults-$*: passed with $$fault"; missed=1; \
	  else echo "gds-faults-$*: $$fault fails: $$(grep -m1 '^\[ERROR\]' $$scratch/fault.log)"; fi; \
	done; \
	rm -rf $$scratch; \
	[ $$missed -eq 0 ]
