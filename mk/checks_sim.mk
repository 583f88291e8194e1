CHECKS_DIR := $(BUILD)/checks
SIM_PARTITIONS := $(filter-out fpi_top,$(LEVELS))

# netlist of each level, which a run can replace (SCAN_NETLIST_fpi_slice=FILE)
$(foreach level,$(LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(BUILD)/$(level)/6_final.v))
SCAN_PARTITION_ARGS := $(foreach partition,$(SIM_PARTITIONS),--partition $(partition)=$(SCAN_NETLIST_$(partition)))

# scan shift
scan-shift-%:
	python3 scripts/scan_shift.py $* --netlist $(SCAN_NETLIST_$*) --out $(CHECKS_DIR)/scan_shift/$* $(if $(filter fpi_top,$*),$(SCAN_PARTITION_ARGS))

scan-shift: $(addprefix scan-shift-,$(LEVELS))

# the ECO revision: its slice, and the top with that slice and the base search partition
ECO_SCAN_NETLIST_fpi_slice := $(BUILD)/eco/fpi_slice/6_final.v
scan-shift-eco:
	python3 scripts/scan_shift.py fpi_slice --netlist $(ECO_SCAN_NETLIST_fpi_slice) --out $(CHECKS_DIR)/eco/scan_shift/fpi_slice --name scan_shift/eco-fpi_slice
	python3 scripts/scan_shift.py fpi_top --netlist $(BUILD)/eco/fpi_top/6_final.v --out $(CHECKS_DIR)/eco/scan_shift/fpi_top --name scan_shift/eco-fpi_top \
	  --partition fpi_search=$(SCAN_NETLIST_fpi_search) --partition fpi_slice=$(ECO_SCAN_NETLIST_fpi_slice)

# each fault must make the check fail for that fault, else the target fails.
# si moves one SI pin of chain 1 to another net, se ties one SE pin low
SCAN_FAULTS := si se
SCAN_FAULT_si := dead end after
SCAN_FAULT_se := chain 1 shifted

# $(1) level, $(2) fault
define scan_fault
	@dir=$(CHECKS_DIR)/scan_shift/$(1)/fault_$(2); \
	python3 scripts/break_scan_chain.py --fault $(2) $(SCAN_NETLIST_$(1)) $$dir/netlist.v || exit 1; \
	if python3 scripts/scan_shift.py $(1) --netlist $$dir/netlist.v --out $$dir --name scan_shift/$(1)-fault_$(2); then \
	  echo "scan-shift-fault-$(1): the check passed with fault $(2)"; exit 1; \
	fi; \
	grep -q "^FAIL .*$(SCAN_FAULT_$(2))" $$dir/result.txt \
	  || { echo "scan-shift-fault-$(1): fault $(2) failed for another reason"; exit 1; }

endef

scan-shift-fault-%:
	$(foreach fault,$(SCAN_FAULTS),$(call scan_fault,$*,$(fault)))
	@echo "scan-shift-fault-$*: every fault was caught"

# four-state reset
four-state:
	scripts/four_state.sh --out $(CHECKS_DIR)/four_state/fpi_top

four-state-netlist:
	scripts/four_state.sh --netlist --out $(CHECKS_DIR)/four_state/fpi_top/netlist --name four_state/fpi_top-netlist

# the ECO revision's sources, patched under build/eco
four-state-eco: eco-rtl
	scripts/four_state.sh --sources $(BUILD)/eco --out $(CHECKS_DIR)/eco/four_state/fpi_top --name four_state/eco-fpi_top
	scripts/four_state.sh --sources $(BUILD)/eco --netlist --out $(CHECKS_DIR)/eco/four_state/fpi_top/netlist --name four_state/eco-fpi_top-netlist

# response_valid loses its reset in a copy of the RTL, so bvalid must be unknown
LOST_RESET_DIR := $(CHECKS_DIR)/four_state/fpi_top/lost_reset

four-state-fault:
	@rm -rf $(LOST_RESET_DIR) && mkdir -p $(LOST_RESET_DIR)/rtl && cp rtl/*.sv $(LOST_RESET_DIR)/rtl/
	@sed -i "/^      response_valid <= 1'b0;$$/d" $(LOST_RESET_DIR)/rtl/fpi_top_registers.sv
	@[ "$$(diff rtl/fpi_top_registers.sv $(LOST_RESET_DIR)/rtl/fpi_top_registers.sv | grep -c '^<')" = 1 ] \
	  || { echo "four-state-fault: the reset of response_valid was not found"; exit 1; }
	@if scripts/four_state.sh --sources $(LOST_RESET_DIR) --out $(LOST_RESET_DIR) --name four_state/fpi_top-lost_reset; then \
	  echo "four-state-fault: the check passed without the reset"; exit 1; \
	fi
	@grep -q '^FAIL .*s_axil_bvalid' $(LOST_RESET_DIR)/result.txt \
	  || { echo "four-state-fault: failed for another reason"; exit 1; }
	@echo "four-state-fault: the lost reset was caught"

checks-sim: scan-shift four-state

checks-sim-faults: scan-shift-fault-fpi_slice four-state-fault

.PHONY: scan-shift four-state four-state-netlist four-state-fault checks-sim checks-sim-faults
