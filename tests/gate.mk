# Gate-level simulations

GATE_WORK ?= $(BUILD)/h_gate
GATE_KIT ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_TILE_ODB ?= $(BUILD)/tile/results/asap7/tau_tile/base/6_final.odb
GATE_TOP_ODB ?= $(BUILD)/top/results/asap7/tau_top/base/6_final.odb
GATE_TILE_WRITTEN = $(GATE_WORK)/netlist/tau_tile_$(basename $(notdir $(GATE_TILE_ODB))).v
GATE_TOP_WRITTEN = $(GATE_WORK)/netlist/tau_top_$(basename $(notdir $(GATE_TOP_ODB))).v
GATE_TILE_NETLIST ?= $(GATE_TILE_WRITTEN)
GATE_TOP_NETLIST ?= $(GATE_TOP_WRITTEN)
GATE_STARTS ?= start_seed=1 start_seed=2 start_ones start_zeros
GATE_THREADS ?= 3
GATE_TIMEOUT ?= 600

# Each check fails on a broken netlist, which tests/gate/break_netlist.py writes, for example
#   python3 tests/gate/break_netlist.py NETLIST swapped.v --swap-si FLOP FLOP
#   make gate-scan-tile GATE_TILE_NETLIST=swapped.v GATE_WORK=build/h_gate/fault
# --invert-si FLOP puts an inverter in a chain, and --hold FLOP makes a flop keep its start
# value, as one that no reset reaches.

GATE_SRAM_MODEL := tests/models/fakeram_256x128.sv
GATE_RUN = sh tests/gate/run_sim.sh
GATE_ICARUS = iverilog -g2012 -Itests/gate

.PHONY: gate-scan-tile gate-scan-top gate-xstate gate-random gate

gate: gate-scan-tile gate-scan-top gate-xstate gate-random

# Write a netlist from its database when the database is newer. The flow's own targets build
# the databases, and these never start them, so a missing database fails the check.
# $(1) database, $(2) netlist written from it, $(3) netlist to simulate
define gate_netlist
	@if [ "$(2)" != "$(3)" ]; then \
	  test -f $(3) || (echo "gate: netlist $(3) is missing"; false); \
	elif [ ! -f $(1) ]; then \
	  echo "gate: database $(1) is missing"; false; \
	elif [ ! -f $(2) ] || [ $(1) -nt $(2) ]; then \
	  mkdir -p $(dir $(2)); \
	  if GATE_ODB=$(1) GATE_NETLIST=$(2).partial openroad -exit -no_splash tests/gate/write_netlist.tcl \
	    > $(2).log 2>&1; then mv $(2).partial $(2); echo "gate: wrote $(2) from $(1)"; \
	  else tail -20 $(2).log; exit 1; fi; \
	fi
endef

.PHONY: gate-netlist-tile gate-netlist-top

gate-netlist-tile:
	$(call gate_netlist,$(GATE_TILE_ODB),$(GATE_TILE_WRITTEN),$(GATE_TILE_NETLIST))

gate-netlist-top:
	$(call gate_netlist,$(GATE_TOP_ODB),$(GATE_TOP_WRITTEN),$(GATE_TOP_NETLIST))

# count the scan flops of a netlist
gate_flops = $$(grep -cE '^ (SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_' $(1))

# tile scan shift
gate-scan-tile: gate-netlist-tile
	@mkdir -p $(GATE_WORK)/scan_tile
	$(PYTHON) tests/gate/cell_library.py --kit $(GATE_KIT) \
	  --out $(GATE_WORK)/scan_tile/cells.v $(GATE_TILE_NETLIST)
	$(GATE_ICARUS) -o $(GATE_WORK)/scan_tile/sim $(GATE_WORK)/scan_tile/cells.v $(GATE_TILE_NETLIST) \
	  tests/gate/scan_tile_tb.sv > $(GATE_WORK)/scan_tile/build.log 2>&1 || (tail -20 $(GATE_WORK)/scan_tile/build.log; false)
	@$(GATE_RUN) gate-scan-tile $(GATE_WORK)/scan_tile/run.log $(GATE_TIMEOUT) \
	  vvp -n $(GATE_WORK)/scan_tile/sim +flops=$(call gate_flops,$(GATE_TILE_NETLIST)); status=$$?; \
	  grep "length [0-9]* (" $(GATE_WORK)/scan_tile/run.log > $(GATE_WORK)/scan_tile/lengths.txt; \
	  echo "gate: chain lengths in $(GATE_WORK)/scan_tile/lengths.txt"; exit $$status

# top scan shift, through the tiles
gate-scan-top: gate-netlist-top gate-netlist-tile
	@mkdir -p $(GATE_WORK)/scan_top
	$(PYTHON) tests/gate/cell_library.py --kit $(GATE_KIT) \
	  --out $(GATE_WORK)/scan_top/cells.v $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST)
	$(GATE_ICARUS) -o $(GATE_WORK)/scan_top/sim $(GATE_WORK)/scan_top/cells.v $(GATE_TOP_NETLIST) \
	  $(GATE_TILE_NETLIST) $(GATE_SRAM_MODEL) tests/gate/scan_top_tb.sv \
	  > $(GATE_WORK)/scan_top/build.log 2>&1 || (tail -20 $(GATE_WORK)/scan_top/build.log; false)
	@$(GATE_RUN) gate-scan-top $(GATE_WORK)/scan_top/run.log $(GATE_TIMEOUT) vvp -n $(GATE_WORK)/scan_top/sim \
	  +flops=$$(( $(call gate_flops,$(GATE_TOP_NETLIST)) + 8 * $(call gate_flops,$(GATE_TILE_NETLIST)) )); \
	  status=$$?; grep "length [0-9]* (" $(GATE_WORK)/scan_top/run.log > $(GATE_WORK)/scan_top/lengths.txt; \
	  echo "gate: chain lengths in $(GATE_WORK)/scan_top/lengths.txt"; exit $$status

# four-state run from unknown flops
gate-xstate: gate-netlist-top gate-netlist-tile
	@mkdir -p $(GATE_WORK)/xstate
	$(PYTHON) tests/gate/cell_library.py --kit $(GATE_KIT) \
	  --out $(GATE_WORK)/xstate/cells.v $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST)
	$(GATE_ICARUS) -o $(GATE_WORK)/xstate/sim $(GATE_WORK)/xstate/cells.v $(GATE_TOP_NETLIST) \
	  $(GATE_TILE_NETLIST) $(GATE_SRAM_MODEL) tests/gate/tau_gate_tb.sv \
	  > $(GATE_WORK)/xstate/build.log 2>&1 || (tail -20 $(GATE_WORK)/xstate/build.log; false)
	@$(GATE_RUN) gate-xstate $(GATE_WORK)/xstate/run.log $(GATE_TIMEOUT) vvp -n $(GATE_WORK)/xstate/sim

# runs from random, all-ones and all-zeros flops
# The runs share one build and go in parallel, up to GATE_THREADS at a time.
gate-random: gate-netlist-top gate-netlist-tile
	@mkdir -p $(GATE_WORK)/random
	$(PYTHON) tests/gate/cell_library.py --kit $(GATE_KIT) --start \
	  --out $(GATE_WORK)/random/cells.v $(GATE_TOP_NETLIST) $(GATE_TILE_NETLIST)
	$(GATE_ICARUS) -o $(GATE_WORK)/random/sim $(GATE_WORK)/random/cells.v $(GATE_TOP_NETLIST) \
	  $(GATE_TILE_NETLIST) $(GATE_SRAM_MODEL) tests/gate/tau_gate_tb.sv \
	  > $(GATE_WORK)/random/build.log 2>&1 || (tail -20 $(GATE_WORK)/random/build.log; false)
	@printf '%s\n' $(GATE_STARTS) | xargs -P $(GATE_THREADS) -I{} \
	  $(GATE_RUN) "gate-random +{}" $(GATE_WORK)/random/{}.log $(GATE_TIMEOUT) vvp -n $(GATE_WORK)/random/sim +{} \
	  || (echo "gate: gate-random FAIL, see the runs above"; false)
	@echo "gate: gate-random PASS, $(words $(GATE_STARTS)) runs"
