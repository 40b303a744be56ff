# Top flow targets

TAU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TAU_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/tau_top/base
TOP_CORES ?= 6
# Detailed routing runs alone at the end of a build, so it takes more threads. The
# router's result depends on the thread count, which is therefore fixed here.
TOP_ROUTE_CORES ?= 12
TILE_VIEWS ?= $(TAU_ROOT)/build/tile/views
TOP_TILE_LEF ?= $(TILE_VIEWS)/tau_tile.lef
TOP_TILE_SLOW_LIB ?= $(TILE_VIEWS)/tau_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE_VIEWS)/tau_tile_fast.lib
TOP_TILE_GDS ?= $(TAU_ROOT)/build/tile/results/asap7/tau_tile/base/6_final.gds

# The top's synthesis, floorplan and placement read the tile's early views (after its
# clock tree); the clock tree and later stages read the routed tile's views. Both
# abstracts must be equal, since the floorplan takes the tile's outline and pins from
# the early one.
TOP_EARLY_VIEWS ?= $(TAU_ROOT)/build/tile/views_cts
TOP_EARLY_LEF ?= $(TOP_EARLY_VIEWS)/tau_tile.lef
TOP_EARLY_SLOW_LIB ?= $(TOP_EARLY_VIEWS)/tau_tile_slow.lib
TOP_EARLY_FAST_LIB ?= $(TOP_EARLY_VIEWS)/tau_tile_fast.lib

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design's
# settings, so the list is given on the flow's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TAU_ROOT)/flow/top/config.mk \
  TAU_ROOT=$(TAU_ROOT) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_TILE_GDS=$(TOP_TILE_GDS) DONT_USE_CELLS="$(TOP_DONT_USE)"
TOP_FLOW_EARLY = $(TOP_FLOW_BASE) \
  TOP_TILE_LEF=$(TOP_EARLY_LEF) TOP_TILE_SLOW_LIB=$(TOP_EARLY_SLOW_LIB) TOP_TILE_FAST_LIB=$(TOP_EARLY_FAST_LIB)
TOP_FLOW_MAKE = $(TOP_FLOW_BASE) \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB)

TOP_SYNTH := $(TOP_RESULTS)/1_synth.odb
TOP_FLOORPLAN := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACE := $(TOP_RESULTS)/3_place.odb
TOP_CTS := $(TOP_RESULTS)/4_cts.odb
TOP_GRT := $(TOP_RESULTS)/5_1_grt.odb
TOP_ROUTE := $(TOP_RESULTS)/5_route.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb
TOP_GDS := $(TOP_RESULTS)/6_final.gds

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TAU_ROOT)/designs/tau_top.json"))["files"]))')

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-picture top-check top-timing

top-synth: $(TOP_SYNTH)
top-floorplan: $(TOP_FLOORPLAN)
top-place: $(TOP_PLACE)
top-cts: $(TOP_CTS)
top-grt: $(TOP_GRT)
top-route: $(TOP_ROUTE)
top-final: $(TOP_FINAL) $(TOP_GDS)

# content stamps of each stage's inputs, the tile's views among them
# They are kept with the top's build folder, so that a second build folder keeps its own.
TOP_STAMPS := $(TOP_WORK)/stamps
TILE_STAMPS := $(STAMPS)
STAMPS := $(TOP_STAMPS)
$(eval $(call stamp_rule,top-synth,$(TOP_RTL) constraints/tau_top_func.sdc flow/top/config.mk $(TOP_EARLY_LEF) $(TOP_EARLY_SLOW_LIB) $(TOP_EARLY_FAST_LIB)))
$(eval $(call stamp_rule,top-netlist,$(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc flow/top/config.mk $(TOP_EARLY_LEF) $(TOP_EARLY_SLOW_LIB) $(TOP_EARLY_FAST_LIB),$(TOP_RESULTS)/1_2_yosys.v))
$(eval $(call stamp_rule,top-floorplan,flow/top/floorplan.tcl flow/top/geometry.tcl flow/top/macros.tcl flow/top/pins.tcl flow/top/pdn.tcl flow/common/scan_swap.tcl scripts/top_outline.py))
$(eval $(call stamp_rule,top-place,flow/top/place.mk flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl))
$(eval $(call stamp_rule,top-cts,flow/top/cts.mk flow/top/clock_spine.tcl flow/top/clock_trim.tcl flow/top/clock_leaves.tcl flow/top/post_cts.tcl flow/top/scan_reorder.tcl flow/top/hold_cells.tcl $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)))
$(eval $(call stamp_rule,top-route,flow/top/route.mk flow/top/pre_route.tcl flow/top/hold_cells.tcl))
$(eval $(call stamp_rule,top-final,flow/top/top.mk flow/top/pre_final.tcl flow/common/eco_lib.tcl flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_check.tcl flow/top/hold_cells.tcl $(TOP_TILE_GDS)))
STAMPS := $(TILE_STAMPS)

# The tile's views and GDS come from the tile flow's rules.
$(TOP_STAMPS)/top-synth.sha1: | $(TOP_EARLY_LEF) $(TOP_EARLY_SLOW_LIB) $(TOP_EARLY_FAST_LIB)
$(TOP_STAMPS)/top-cts.sha1: | $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
$(TOP_STAMPS)/top-final.sha1: | $(TOP_TILE_GDS)

# synthesis against the tile's views
$(TOP_SYNTH): $(TOP_STAMPS)/top-synth.sha1
	$(TOP_FLOW_EARLY) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, scan swap, taps and power grid
# It follows the content of the netlist, its SDC, the settings and the tile's early
# views, so that an RTL edit that leaves the netlist equal ends after synthesis.
$(TOP_STAMPS)/top-netlist.sha1: | $(TOP_SYNTH)
$(TOP_FLOORPLAN): $(TOP_STAMPS)/top-netlist.sha1 $(TOP_STAMPS)/top-floorplan.sha1
	$(TOP_FLOW_EARLY) do-floorplan

# placement with scan stitching after global placement
$(TOP_PLACE): $(TOP_FLOORPLAN) $(TOP_STAMPS)/top-place.sha1
	$(TOP_FLOW_EARLY) do-place

# clock trees and timing repair, from here on with the routed tile's views
$(TOP_CTS): $(TOP_PLACE) $(TOP_STAMPS)/top-cts.sha1
	@cmp $(TOP_EARLY_LEF) $(TOP_TILE_LEF) || \
	  (echo "top-cts: the tile's abstract differs from the one the top was floorplanned with"; false)
	$(TOP_FLOW_MAKE) do-cts

# global routing with repair, then detailed routing and fill cells
$(TOP_GRT): $(TOP_CTS) $(TOP_STAMPS)/top-route.sha1
	$(TOP_FLOW_MAKE) do-5_1_grt

$(TOP_ROUTE): $(TOP_GRT)
	$(TOP_FLOW_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, reports and GDS with the tiles' layout
# The ECO's power step makes one flavor slower every register and data cell whose pins
# all keep TOP_ECO_RECOVER_SLACK ps of setup, and gives a cell back once its setup comes
# below TOP_ECO_RECOVER_FLOOR ps (eco.tcl). With 300 ps asked and no floor, the build of
# fc8f34a read 125.14 mW in sign-off against the goal of 125.11 mW.
TOP_ECO_RECOVER_SLACK = 60
TOP_ECO_RECOVER_FLOOR = 30
# The ECO (eco.tcl, eco_apply.tcl, eco_check.tcl) swaps flavors, repairs hold, slew and
# capacitance on the routed database and routes the changed nets, and writes it back as
# the fill step's result, ahead of the final report.
$(TOP_FINAL): $(TOP_ROUTE) $(TOP_STAMPS)/top-final.sha1
	$(TOP_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc
	$(TOP_FLOW_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_RECOVER_POWER=1 ECO_RECOVER_SLACK=$(TOP_ECO_RECOVER_SLACK) ECO_RECOVER_FLOOR=$(TOP_ECO_RECOVER_FLOOR)
	$(TOP_FLOW_MAKE) NUM_CORES=$(TOP_ROUTE_CORES) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply || \
	  (echo "top-final: the ECO's repair failed, see 6_eco_apply.log; the swaps alone are applied"; \
	  $(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_swaps ECO_REPAIR=0)
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check
	$(TOP_FLOW_MAKE) do-6_final.sdc do-6_report elapsed

# The merge reads the tile's layout with the cells that the platform and the top's DEF
# also bring left empty, since KLayout adds up the shapes of two cells of one name.
TOP_TILE_MERGE_GDS := $(TOP_WORK)/tau_tile_merge.gds
TOP_PLATFORM_GDS = $(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds)
$(TOP_TILE_MERGE_GDS): $(TOP_FINAL) $(TOP_TILE_GDS) $(TAU_ROOT)/scripts/tile_gds_for_top.py
	$(PYTHON) $(TAU_ROOT)/scripts/tile_gds_for_top.py $(TOP_TILE_GDS) $(TOP_RESULTS)/6_final.def $@ $(TOP_PLATFORM_GDS)

$(TOP_GDS): $(TOP_FINAL) $(TOP_TILE_MERGE_GDS)
	$(TOP_FLOW_MAKE) TOP_TILE_GDS=$(TOP_TILE_MERGE_GDS) do-gds

# slow-corner timing of the placed top, with scan flops and derates
top-timing: $(TOP_PLACE)
	$(TOP_FLOW_EARLY) run RUN_SCRIPT=$(TAU_ROOT)/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_timing

# layout picture of the placed top
top-picture: $(TOP_PLACE)
	cd $(TAU_ROOT) && TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_BOXES=$(TOP_WORK)/tau_top_placed.boxes \
	  openroad -exit -no_splash scripts/top_picture_boxes.tcl
	cd $(TAU_ROOT) && python3 scripts/top_picture.py $(TOP_WORK)/tau_top_placed.boxes $(TOP_WORK)/tau_top_placed.png

# floorplan targets held against the placed database
top-check: $(TOP_PLACE)
	cd $(TAU_ROOT) && openroad -python -exit -no_splash scripts/top_check_floorplan.py \
	  $(TOP_RESULTS)/3_place.odb flow/top/config.mk

# global route estimate of the placed top
.PHONY: top-route-estimate
top-route-estimate: $(TOP_PLACE)
	$(TOP_FLOW_EARLY) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate

# clock distribution probe on the placed top: tree and trimming, no repair
TOP_PROBE_LOG ?= 4_probe
.PHONY: top-cts-probe
top-cts-probe: $(TOP_PLACE)
	$(TOP_FLOW_EARLY) run RUN_SCRIPT=$(TAU_ROOT)/scripts/top_cts_probe.tcl RUN_LOG_NAME_STEM=$(TOP_PROBE_LOG) \
	  TOP_PROBE_DB=$(TOP_PROBE_DB)
