# Top flow targets

TAU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_HOME ?= /opt/orfs/flow
TOP_WORK ?= $(TAU_ROOT)/build/top
TOP_RESULTS = $(TOP_WORK)/results/asap7/tau_top/base
TOP_CORES ?= 6
TILE_VIEWS ?= $(TAU_ROOT)/build/tile/views
TOP_TILE_LEF ?= $(TILE_VIEWS)/tau_tile.lef
TOP_TILE_SLOW_LIB ?= $(TILE_VIEWS)/tau_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TILE_VIEWS)/tau_tile_fast.lib

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the design's
# settings, so the list is given on the flow's command line.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(TAU_ROOT)/flow/top/config.mk \
  TAU_ROOT=$(TAU_ROOT) WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) \
  TOP_TILE_LEF=$(TOP_TILE_LEF) TOP_TILE_SLOW_LIB=$(TOP_TILE_SLOW_LIB) TOP_TILE_FAST_LIB=$(TOP_TILE_FAST_LIB) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

.PHONY: top-synth top-floorplan top-place top-picture top-check top-timing

# The tile's abstract views come from the tile flow's rules.
top-synth: $(TOP_TILE_LEF) $(TOP_TILE_SLOW_LIB) $(TOP_TILE_FAST_LIB)
	$(TOP_FLOW_MAKE) synth

top-floorplan: top-synth
	$(TOP_FLOW_MAKE) floorplan

top-place: top-floorplan
	$(TOP_FLOW_MAKE) place

# slow-corner timing of the placed top, with scan flops and derates
top-timing: top-place
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TAU_ROOT)/scripts/top_timing.tcl RUN_LOG_NAME_STEM=3_timing

# layout picture of the placed top
top-picture: top-place
	cd $(TAU_ROOT) && TOP_ODB=$(TOP_RESULTS)/3_place.odb TOP_BOXES=$(TOP_WORK)/tau_top_placed.boxes \
	  openroad -exit -no_splash scripts/top_picture_boxes.tcl
	cd $(TAU_ROOT) && python3 scripts/top_picture.py $(TOP_WORK)/tau_top_placed.boxes $(TOP_WORK)/tau_top_placed.png

# floorplan targets held against the placed database
top-check: top-place
	cd $(TAU_ROOT) && openroad -python -exit -no_splash scripts/top_check_floorplan.py \
	  $(TOP_RESULTS)/3_place.odb flow/top/config.mk

# global route estimate of the placed top
.PHONY: top-route-estimate
top-route-estimate: top-place
	$(TOP_FLOW_MAKE) run RUN_SCRIPT=$(TAU_ROOT)/flow/common/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate
