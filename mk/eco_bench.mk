ECO_BENCH := $(BUILD)/eco/bench
ECO_SOURCES := $(ECO_BENCH)/src
ECO_BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4
ECO_BENCH_MODELS := $(wildcard tb/models/*.v)
ECO_PERIOD := +period_ns=0.937
ECO_RTL_PATCH ?= eco/rtl.patch

BENCH_RUNS = $(shell python3 -c "import json; print(' '.join('\"%s\"' % run for run in json.load(open('$(1)'))['bench']['plusargs']))")
SLICE_BENCH_RUNS = $(call BENCH_RUNS,designs/fpi_slice_eco.json)
TOP_BENCH_RUNS = $(call BENCH_RUNS,design.json)

# the runs whose outcome depends on the arbitration rule
ARBITRATION_RUNS := "+test=gather_wins" "+test=queue" "+test=age" "+test=both" "+test=random +seed=1" "+test=random +seed=2"

# $(1) binary, $(2) runs, $(3) plusargs added to each, $(4) log folder
# A run passes when it prints BENCH PASS and no BENCH FAIL.
define bench_runs
	@mkdir -p $(4); failed=0; \
	for run in $(2); do \
	  log=$(4)/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	  $(1) $$run $(3) $(ECO_PERIOD) > $$log 2>&1; \
	  if grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "passed $$run $(3)"; \
	  else \
	    echo "failed $$run $(3), log in $$log"; grep -m 3 'BENCH FAIL' $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	[ $$failed -eq 0 ]
endef

# the top's testbench with the ECO's patch, in a copy beside the ECO's RTL
$(BUILD)/eco/tb/patched: eco/tb.patch $(wildcard tb/*.sv)
	rm -rf $(BUILD)/eco/tb
	mkdir -p $(BUILD)/eco
	cp -r tb $(BUILD)/eco/tb
	patch --quiet --strip=1 --directory=$(BUILD)/eco < eco/tb.patch
	touch $@

eco-tb: $(BUILD)/eco/tb/patched

# the ECO's RTL in a copy of the testbenches' own
eco-bench-sources: eco-tb
	@test -f $(ECO_RTL_PATCH) || { echo "eco-bench-sources: $(ECO_RTL_PATCH) is missing"; exit 1; }
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl $(ECO_SOURCES)/
	patch --quiet --strip=1 --directory=$(ECO_SOURCES) < $(ECO_RTL_PATCH)

# slice testbench on the slice's own ports
bench-eco-slice: eco-bench-sources
	$(ECO_BENCH_VERILATOR) --top-module fpi_slice_tb -Mdir $(ECO_BENCH)/slice_eco -o slice_tb \
	  $(ECO_SOURCES)/rtl/*.sv $(ECO_BENCH_MODELS) eco/fpi_slice_tb.sv > $(ECO_BENCH)/slice_eco.log 2>&1
	$(call bench_runs,$(ECO_BENCH)/slice_eco/slice_tb,$(SLICE_BENCH_RUNS),+revision=eco,$(ECO_BENCH)/logs/slice_eco)

bench-eco-slice-base:
	@mkdir -p $(ECO_BENCH)
	$(ECO_BENCH_VERILATOR) --top-module fpi_slice_tb -Mdir $(ECO_BENCH)/slice_base -o slice_tb \
	  rtl/*.sv $(ECO_BENCH_MODELS) eco/fpi_slice_tb.sv > $(ECO_BENCH)/slice_base.log 2>&1
	$(call bench_runs,$(ECO_BENCH)/slice_base/slice_tb,$(SLICE_BENCH_RUNS),+revision=base,$(ECO_BENCH)/logs/slice_base)

# the ECO's arbitration runs on the base RTL must all fail, since the base never lets a gather win
bench-eco-slice-fault: bench-eco-slice-base
	@mkdir -p $(ECO_BENCH)/logs/slice_fault; caught=0; total=0; \
	for run in $(ARBITRATION_RUNS); do \
	  total=$$((total + 1)); \
	  log=$(ECO_BENCH)/logs/slice_fault/$$(echo "$$run" | tr -d '+' | tr ' =' ',-').log; \
	  $(ECO_BENCH)/slice_base/slice_tb $$run +revision=eco $(ECO_PERIOD) > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then caught=$$((caught + 1)); else echo "not caught: $$run, log in $$log"; fi; \
	done; \
	echo "bench-eco-slice-fault: $$caught of $$total ECO runs fail on the base RTL"; \
	[ $$caught -eq $$total ]

# the top's testbench with the ECO's patch, on the ECO's RTL
bench-eco-top: eco-bench-sources
	$(ECO_BENCH_VERILATOR) --top-module fpi_tb -Mdir $(ECO_BENCH)/top_eco -o fpi_tb \
	  $(ECO_SOURCES)/rtl/*.sv $(ECO_BENCH_MODELS) $(BUILD)/eco/tb/fpi_tb_model.sv $(BUILD)/eco/tb/fpi_tb.sv > $(ECO_BENCH)/top_eco.log 2>&1
	$(call bench_runs,$(ECO_BENCH)/top_eco/fpi_tb,$(TOP_BENCH_RUNS),,$(ECO_BENCH)/logs/top_eco)

eco-bench: bench-eco-slice bench-eco-slice-base bench-eco-slice-fault bench-eco-top

.PHONY: eco-tb eco-bench-sources bench-eco-slice bench-eco-slice-base bench-eco-slice-fault bench-eco-top eco-bench
