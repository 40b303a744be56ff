# Layout checks beside sign-off

CHECKS_OUT ?= $(CURDIR)/build/checks
CHECK_THREADS ?= 3
CHECK_OPENROAD ?= openroad -no_splash -exit -threads $(CHECK_THREADS)
CHECK_ODB_PYTHON ?= openroad -no_splash -exit -python
CHECK_STA ?= sta -no_splash -exit -threads $(CHECK_THREADS)

# databases
CHECK_TILE_BASE ?= build/tile/results/asap7/tau_tile/base
CHECK_TOP_BASE ?= build/top/results/asap7/tau_top/base
CHECK_TILE_PLACED ?= $(CHECK_TILE_BASE)/3_place.odb
CHECK_TILE_DB ?= $(CHECK_TILE_BASE)/6_final.odb
CHECK_TOP_DB ?= $(CHECK_TOP_BASE)/6_final.odb
CHECK_TOP_HOLD_DBS ?= $(addprefix $(CHECK_TOP_BASE)/,4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb)

# netlists and parasitics written by sign-off
CHECK_SIGNOFF ?= build/signoff
CHECK_TILE_SIGNOFF ?= $(CHECK_SIGNOFF)/tau_tile
CHECK_TOP_SIGNOFF ?= $(CHECK_SIGNOFF)/tau_top
CHECK_TILE_NETLIST ?= $(CHECK_TILE_SIGNOFF)/layout/final.v
CHECK_TOP_NETLIST ?= $(CHECK_TOP_SIGNOFF)/layout/final.v
CHECK_TILE_SPEF_SS ?= $(CHECK_TILE_SIGNOFF)/parasitics/SS.spef
CHECK_TILE_SPEF_FF ?= $(CHECK_TILE_SIGNOFF)/parasitics/FF.spef
CHECK_TOP_SPEF_SS ?= $(CHECK_TOP_SIGNOFF)/parasitics/SS.spef
CHECK_TOP_SPEF_FF ?= $(CHECK_TOP_SIGNOFF)/parasitics/FF.spef

# limits
CHECK_UTILIZATION_TARGET ?= 52.0
CHECK_UTILIZATION_TOLERANCE ?= 1.0
CHECK_SLVT_LIMIT ?= 25.0
CHECK_CHAIN_LIMIT ?= 300
# A tenth of the core period at the registers of one clock, and the offset between the
# clk and axi_clk registers on crossing paths that the delayed axi_clk root must hold.
CHECK_SKEW_LIMIT_PS ?= 89
CHECK_OFFSET_LIMIT_PS ?= 30
# The port skew bar, 5% of the period, for every register of a clock and the tiles'
# registers against their mean.
CHECK_MEAN_LIMIT_PS ?= 44.55
# A tenth of the top's estimated 16,000 cells of its own.
CHECK_HOLD_LIMIT ?= 1600

# Liberty of one corner, as the platform lists it
CHECK_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT, \
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
CHECK_SRAM_LIB ?= $(CHECK_LIB_DIR)/fakeram_256x128.lib
CHECK_TILE_VIEWS ?= build/tile/views
CHECK_RC_TCL ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl

.PHONY: checks check-utilization check-slvt check-slices check-scan check-clocks check-hold check-flat check-scan-enable

# Every check runs, and the target fails if any of them failed.
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# checks-layout reads the flow's databases only; checks-timing reads the netlists and
# parasitics that sign-off writes, so make signoff runs it after the top's sign-off.
CHECKS_LAYOUT := utilization slvt slices scan hold
CHECKS_TIMING := clocks flat scan-enable
define run_checks
	@failed=""; \
	for check in $(1); do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): FAIL$$failed"; exit 1; fi; \
	echo "$(2): PASS"
endef

.PHONY: checks-layout checks-timing
checks:
	$(call run_checks,$(CHECKS_LAYOUT) $(CHECKS_TIMING),checks)
checks-layout:
	$(call run_checks,$(CHECKS_LAYOUT),checks-layout)
checks-timing:
	$(call run_checks,$(CHECKS_TIMING),checks-timing)

# tile utilization, placed and routed
check-utilization:
	$(CHECK_ODB_PYTHON) scripts/check_utilization.py $(CHECK_TILE_PLACED) $(CHECK_TILE_DB) \
	  --target $(CHECK_UTILIZATION_TARGET) --tolerance $(CHECK_UTILIZATION_TOLERANCE) \
	  --report $(CHECKS_OUT)/utilization.txt

# SLVT share at both levels
check-slvt:
	$(CHECK_ODB_PYTHON) scripts/check_slvt.py $(CHECK_TILE_DB) $(CHECK_TOP_DB) \
	  --limit $(CHECK_SLVT_LIMIT) --report $(CHECKS_OUT)/slvt.txt

# window and lane registers in their slices
check-slices:
	$(CHECK_ODB_PYTHON) scripts/check_slices.py $(CHECK_TILE_DB) --settings flow/tile/place.mk \
	  --report $(CHECKS_OUT)/slices.txt

# scan chains at both levels
check-scan:
	@status=0; \
	$(CHECK_ODB_PYTHON) scripts/check_scan_chains.py $(CHECK_TILE_DB) --limit $(CHECK_CHAIN_LIMIT) \
	  --report $(CHECKS_OUT)/scan_tile.txt || status=1; \
	$(CHECK_ODB_PYTHON) scripts/check_scan_chains.py $(CHECK_TOP_DB) --limit $(CHECK_CHAIN_LIMIT) \
	  --report $(CHECKS_OUT)/scan_top.txt || status=1; \
	exit $$status

# clock arrival and skew, one session for each level and corner
# CHECK_ALLOW_NO_TREE=1 times a database without a clock tree on its unbuffered nets,
# and a SPEF path of "estimate" takes parasitics from placement, both for trials only.
CHECK_ALLOW_NO_TREE ?= 0
clock_session = CLOCK_DB=$(1) CLOCK_CORNER=$(2) CLOCK_LIBS="$(3)" CLOCK_SDC=$(4) CLOCK_SPEF=$(5) \
  CLOCK_RC_TCL=$(CHECK_RC_TCL) CLOCK_ALLOW_NO_TREE=$(CHECK_ALLOW_NO_TREE) \
  CLOCK_SKEW_LIMIT_PS=$(CHECK_SKEW_LIMIT_PS) CLOCK_OFFSET_LIMIT_PS=$(CHECK_OFFSET_LIMIT_PS) \
  CLOCK_MEAN_LIMIT_PS=$(CHECK_MEAN_LIMIT_PS) \
  CLOCK_REPORT=$(CHECKS_OUT)/clocks_$(6)_$(2).txt $(CHECK_OPENROAD) scripts/clock_report.tcl
CHECK_TILE_SDC ?= constraints/tau_tile_func.sdc
CHECK_TOP_SDC ?= constraints/tau_top_func.sdc

check-clocks:
	@status=0; \
	$(call clock_session,$(CHECK_TILE_DB),SS,$(call check_libs,SS),$(CHECK_TILE_SDC),$(CHECK_TILE_SPEF_SS),tile) || status=1; \
	$(call clock_session,$(CHECK_TILE_DB),FF,$(call check_libs,FF),$(CHECK_TILE_SDC),$(CHECK_TILE_SPEF_FF),tile) || status=1; \
	$(call clock_session,$(CHECK_TOP_DB),SS,$(call check_libs,SS) $(CHECK_TILE_VIEWS)/tau_tile_slow.lib $(CHECK_SRAM_LIB),$(CHECK_TOP_SDC),$(CHECK_TOP_SPEF_SS),top) || status=1; \
	$(call clock_session,$(CHECK_TOP_DB),FF,$(call check_libs,FF) $(CHECK_TILE_VIEWS)/tau_tile_fast.lib $(CHECK_SRAM_LIB),$(CHECK_TOP_SDC),$(CHECK_TOP_SPEF_FF),top) || status=1; \
	exit $$status

# hold buffers of the top from the clock tree on
check-hold:
	$(CHECK_ODB_PYTHON) scripts/check_hold_buffers.py $(CHECK_TOP_HOLD_DBS) --limit $(CHECK_HOLD_LIMIT) \
	  --report $(CHECKS_OUT)/hold_buffers.txt

# flat timing of the top with eight tile copies, one session a corner
# The port budgets count from the mean clock arrival at the port registers. A first
# session reads the top as sign-off does and writes a copy of the SDC that names the
# register which at_mean_arrival picks there; on the flat netlist it would pick among
# the tiles' registers as well.
# The session log goes beside the report, because report_checks prints full paths.
reference_session = REF_DB=$(CHECK_TOP_DB) REF_CORNER=$(1) REF_LIBS="$(2)" REF_SPEF=$(3) REF_SDC=$(CHECK_TOP_SDC) \
  REF_OUT=$(CHECKS_OUT)/flat_$(1).sdc $(CHECK_OPENROAD) scripts/flat_reference.tcl > $(CHECKS_OUT)/flat_reference_$(1).log 2>&1
flat_session = FLAT_CORNER=$(1) FLAT_LIBS="$(2)" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_SPEF=$(3) FLAT_TILE_SPEF=$(4) FLAT_SDC=$(CHECKS_OUT)/flat_$(1).sdc \
  FLAT_REPORT=$(CHECKS_OUT)/flat_$(1).txt $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/flat_$(1).log 2>&1
flat_corner = rm -f $(CHECKS_OUT)/flat_$(1).sdc; \
	$(call reference_session,$(1),$(call check_libs,$(1)) $(CHECK_TILE_VIEWS)/tau_tile_$(2).lib $(CHECK_SRAM_LIB),$(CHECK_TOP_SPEF_$(1))) || status=1; \
	grep '^reference:' $(CHECKS_OUT)/flat_reference_$(1).log; \
	$(call flat_session,$(1),$(call check_libs,$(1)) $(CHECK_SRAM_LIB),$(CHECK_TOP_SPEF_$(1)),$(CHECK_TILE_SPEF_$(1))) || status=1; \
	grep '^flat:' $(CHECKS_OUT)/flat_$(1).log

check-flat:
	@mkdir -p $(CHECKS_OUT); status=0; \
	$(call flat_corner,SS,slow); \
	$(call flat_corner,FF,fast); \
	exit $$status

# settle time of scan_enable on the flat netlist, at each corner, against the integration notes
# Sign-off times no path of scan_enable, since both modes hold it constant.
CHECK_SETTLE_LIMIT_NS ?= 4.0
CHECK_SHIFT_PERIOD_NS ?= 10.0
settle_session = SETTLE_CORNER=$(1) SETTLE_LIBS="$(call check_libs,$(1)) $(CHECK_SRAM_LIB)" SETTLE_TOP=tau_top \
  SETTLE_NETLISTS="$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)" SETTLE_TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) \
  SETTLE_TILE_SPEF=$(CHECK_TILE_SPEF_$(1)) SETTLE_LIMIT_NS=$(CHECK_SETTLE_LIMIT_NS) \
  SETTLE_PERIOD_NS=$(CHECK_SHIFT_PERIOD_NS) SETTLE_REPORT=$(CHECKS_OUT)/scan_enable_$(1).txt \
  $(CHECK_STA) scripts/scan_enable_settle.tcl > $(CHECKS_OUT)/scan_enable_$(1).log 2>&1
check-scan-enable:
	@mkdir -p $(CHECKS_OUT); status=0; \
	$(call settle_session,SS) || status=1; grep '^settle:' $(CHECKS_OUT)/scan_enable_SS.log; \
	$(call settle_session,FF) || status=1; grep '^settle:' $(CHECKS_OUT)/scan_enable_FF.log; \
	exit $$status

# damaged SDC copies
# Each case under tests/cases damages the SS copy of the SDC that check-flat wrote, and
# the flat session must fail on it with the message that the case expects.
CHECK_FLAT_CASES ?= $(wildcard tests/cases/flat_*.sed)
.PHONY: check-flat-mutation
check-flat-mutation:
	@failed=0; mkdir -p $(CHECKS_OUT)/mutation; \
	for case in $(CHECK_FLAT_CASES); do \
	  name=$$(basename $$case .sed); file=$$(sed -n 's/^# file: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); copy=$(CHECKS_OUT)/mutation/$$name.sdc; \
	  if [ ! -f $(CHECKS_OUT)/$$file ]; then \
	    echo "check-flat-mutation: no $(CHECKS_OUT)/$$file, run make check-flat first"; failed=1; break; \
	  fi; \
	  sed -f $$case $(CHECKS_OUT)/$$file > $$copy; \
	  if cmp -s $(CHECKS_OUT)/$$file $$copy; then \
	    echo "check-flat-mutation: $$name changed nothing in $$file"; failed=1; continue; \
	  fi; \
	  echo "check-flat-mutation: $$name, $$file damaged, check running"; \
	  FLAT_CORNER=SS FLAT_LIBS="$(call check_libs,SS) $(CHECK_SRAM_LIB)" FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	    FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_SPEF=$(CHECK_TOP_SPEF_SS) FLAT_TILE_SPEF=$(CHECK_TILE_SPEF_SS) \
	    FLAT_SDC=$$copy FLAT_REPORT=$(CHECKS_OUT)/mutation/$$name.txt \
	    $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS_OUT)/mutation/$$name.log 2>&1; \
	  status=$$?; \
	  grep '^flat: FAIL' $(CHECKS_OUT)/mutation/$$name.log | head -4; \
	  if [ $$status -eq 0 ]; then \
	    echo "check-flat-mutation: $$name passed the check"; failed=1; \
	  elif ! grep -Eq "$$expect" $(CHECKS_OUT)/mutation/$$name.log; then \
	    echo "check-flat-mutation: $$name failed, but not with '$$expect'"; failed=1; \
	  else \
	    echo "check-flat-mutation: $$name caught"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-flat-mutation: FAIL"; exit 1; fi; \
	echo "check-flat-mutation: PASS"

# the top's macro power against the tile's own run and the SRAMs' allowance
CHECK_TOP_LIMITS ?= signoff/tau_top.limits.toml
.PHONY: power-levels
power-levels:
	$(PYTHON) scripts/check_power_levels.py $(CHECK_TILE_SIGNOFF)/report.json $(CHECK_TOP_SIGNOFF)/report.json \
	  $(CHECK_TOP_SIGNOFF)/power/instances.tsv $(CHECK_TOP_LIMITS)
