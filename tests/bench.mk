# Top-level testbench

BENCH_LANES ?= 2
# Sign-off's bench takes at most twelve runs, so it runs pileup, ties and edges as one, grids.
BENCH_TESTS := workload pileup ties edges malformed axi_ready axi_stall core_reset axi_reset config early commit \
  short_latency core_reset_commit axi_withdraw grids
BENCH_PERIOD_NS := 0.891
BENCH_THREADS := 4
# the kit has no Verilog of its clock gate cell, so the bench brings one
BENCH_FILES := tests/models/fakeram_256x128.sv tests/bench/icgx1_asap7_75t_l.sv tests/bench/tau_tb.sv

# take the RTL list of the design description, else every RTL file with the package first
BENCH_RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/tau_top.json'))['files']))" 2>/dev/null)
ifeq ($(strip $(BENCH_RTL)),)
BENCH_RTL := rtl/tau_pkg.sv $(filter-out rtl/tau_pkg.sv,$(wildcard rtl/*.sv))
endif

# Build the default lane count from rtl/ and any other from a package copy with LANES changed, each in
# its own folder
ifeq ($(BENCH_LANES),2)
BENCH_WORK := $(BUILD)/bench
BENCH_PACKAGE := rtl/tau_pkg.sv
else
BENCH_WORK := $(BUILD)/bench_$(BENCH_LANES)
BENCH_PACKAGE := $(BENCH_WORK)/tau_pkg.sv
BENCH_RTL := $(patsubst rtl/tau_pkg.sv,$(BENCH_PACKAGE),$(BENCH_RTL))
endif

# Probe the tiles inside the design, which only the RTL has
BENCH_DEFINES := +define+TAU_RTL_PROBES

.PHONY: bench bench-build cases

$(BUILD)/bench_%/tau_pkg.sv: rtl/tau_pkg.sv
	@mkdir -p $(dir $@)
	@echo "// Generated from rtl/tau_pkg.sv by tests/bench.mk with LANES = $*; do not edit" > $@.partial
	sed 's/^\(  localparam int LANES = \)2;/\1$*;/' $< >> $@.partial
	@grep -q "^  localparam int LANES = $*;" $@.partial || (echo "bench: LANES not set in $@"; false)
	@mv $@.partial $@

bench-build: $(filter $(BUILD)/%,$(BENCH_PACKAGE))
	@mkdir -p $(BENCH_WORK)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(BENCH_THREADS) \
	  --top-module tau_tb -Itests/bench -Mdir $(BENCH_WORK)/obj -o tau_tb $(BENCH_DEFINES) \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_WORK)/build.log 2>&1 \
	  || (tail -40 $(BENCH_WORK)/build.log; false)
	@echo "bench: built $(BENCH_WORK)/obj/tau_tb"

# Run every test from the checkout's root. Verilator's own closing report lines start with "- " and
# are left out when the last line is judged.
bench: bench-build
	@mkdir -p $(BENCH_WORK)/logs
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_WORK)/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  timeout 120 $(BENCH_WORK)/obj/tau_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" $$log; then \
	    result=PASS; else result=FAIL; failed=$$((failed + 1)); fi; \
	  printf "bench: %-17s %s %6.1f s  %s\n" $$test $$result $$seconds "$$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done; \
	echo "bench: $$failed of $(words $(BENCH_TESTS)) tests failed, logs in $(BENCH_WORK)/logs"; \
	test $$failed -eq 0

cases:
	$(PYTHON) tests/gen_cases.py
