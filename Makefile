# Vavau-TAU build

NUM_CORES ?= 8
export NUM_CORES

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT ?= klayout
BUILD := $(CURDIR)/build
export TAU_ROOT := $(CURDIR)
# The flow's stages run OpenROAD without address randomization, so that a stage repeats
# its database in the same folders and environment (scripts/openroad_norandom.sh).
export OPENROAD_EXE := $(CURDIR)/scripts/openroad_norandom.sh

.PHONY: help
help:
	@echo "model-test bench tile-synth tile-floorplan tile-place tile-timing tile-route-estimate tile-abstract tile-picture tile-check tile-clean"

# model and testbench
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model-test
model-test:
	@echo "model-test: model/model.mk is missing" && false
endif

ifneq ($(wildcard tests/bench.mk),)
include tests/bench.mk
else
.PHONY: bench
bench:
	@echo "bench: tests/bench.mk is missing" && false
endif

# tile flow
# DONT_USE_CELLS is given here because the platform overwrites it after the design's
# configuration. DFFHQx4 has no scan twin.
TILE_WORK := $(BUILD)/tile
TILE_CONFIG := $(CURDIR)/flow/tile/config.mk
TILE_RESULTS := $(TILE_WORK)/results/asap7/tau_tile/base
TILE_VIEWS ?= $(TILE_WORK)/views
# The views come from the final tile; early checks may take them from the placed one.
TILE_VIEW_STAGE ?= 6_final
TILE_VIEW_DB = $(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

TILE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tau_tile.json"))["files"]))')
TILE_SYNTH := $(TILE_RESULTS)/1_synth.odb
TILE_FLOORPLAN := $(TILE_RESULTS)/2_floorplan.odb
TILE_PLACE := $(TILE_RESULTS)/3_place.odb
TILE_CTS := $(TILE_RESULTS)/4_cts.odb
TILE_GRT := $(TILE_RESULTS)/5_1_grt.odb
TILE_ROUTE := $(TILE_RESULTS)/5_route.odb
TILE_FINAL := $(TILE_RESULTS)/6_final.odb
TILE_GDS := $(TILE_RESULTS)/6_final.gds

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-abstract tile-picture tile-check tile-timing tile-route-estimate tile-clean

tile-synth: $(TILE_SYNTH)
tile-floorplan: $(TILE_FLOORPLAN)
tile-place: $(TILE_PLACE)
tile-cts: $(TILE_CTS)
tile-grt: $(TILE_GRT)
tile-route: $(TILE_ROUTE)
tile-final: $(TILE_FINAL) $(TILE_GDS)

# content stamps
# A stage reruns when the content of its inputs changes, not their dates, so a
# fresh checkout beside a kept build folder reuses the stages it has not changed.
# Stamps are taken under make -n too, so that a dry run lists only the stages whose
# inputs changed. It cannot know the next netlist, so it never lists the floorplan
# after a synthesis. A new stamp given a third argument takes that file's date, so
# that a build folder from before the stamp is judged by that date once.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

# Each make that reads a stamp writes its own temporary file, since two makes side by
# side (CI's branches) that shared one misread a half-written file as a change.
define stamp_rule
$(STAMPS)/$(1).sha1: FORCE
	+@mkdir -p $(STAMPS)
	+@new=$$$$(mktemp $$@.XXXXXX); sha1sum $(2) | sha1sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; \
	elif [ ! -f $$@ ] && [ -f "$(3)" ]; then mv $$$$new $$@; touch -r $(3) $$@; echo "stamp: $(1) dated as $(notdir $(3))"; \
	else mv $$$$new $$@; echo "stamp: inputs of $(1) changed"; fi
endef

# The file list comes from designs/tau_tile.json, whose bench entries do not reach synthesis.
$(eval $(call stamp_rule,tile-synth,$(TILE_RTL) constraints/tau_tile_func.sdc flow/tile/config.mk))
$(eval $(call stamp_rule,tile-floorplan,flow/tile/floorplan.mk flow/tile/floorplan.tcl flow/common/scan_swap.tcl flow/tile/pdn.tcl))
$(eval $(call stamp_rule,tile-place,flow/tile/place.mk flow/tile/slices.tcl flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl))
$(eval $(call stamp_rule,tile-cts,flow/tile/cts.mk flow/common/pre_cts.tcl flow/common/post_cts.tcl))
$(eval $(call stamp_rule,tile-route,flow/tile/route.mk flow/tile/pre_route.tcl))
$(eval $(call stamp_rule,tile-final,flow/common/eco_lib.tcl flow/common/eco.tcl flow/common/eco_apply.tcl flow/common/eco_check.tcl))

# synthesis
$(TILE_SYNTH): $(STAMPS)/tile-synth.sha1
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# The floorplan follows the content of the netlist, its SDC and the settings, not the
# date of the synthesized database, so that an RTL edit that leaves the netlist equal
# ends after synthesis.
$(eval $(call stamp_rule,tile-netlist,$(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_synth.sdc flow/tile/config.mk,$(TILE_RESULTS)/1_2_yosys.v))
$(STAMPS)/tile-netlist.sha1: | $(TILE_SYNTH)

# floorplan, scan swap, taps and power grid
$(TILE_FLOORPLAN): $(STAMPS)/tile-netlist.sha1 $(STAMPS)/tile-floorplan.sha1
	$(TILE_ORFS) do-floorplan

# slice placement, global placement, repair and legalization
$(TILE_PLACE): $(TILE_FLOORPLAN) $(STAMPS)/tile-place.sha1
	$(TILE_ORFS) do-place

# clock tree and timing repair
$(TILE_CTS): $(TILE_PLACE) $(STAMPS)/tile-cts.sha1
	$(TILE_ORFS) do-cts

# global routing with repair, then detailed routing and fill cells
$(TILE_GRT): $(TILE_CTS) $(STAMPS)/tile-route.sha1
	$(TILE_ORFS) do-5_1_grt

$(TILE_ROUTE): $(TILE_GRT)
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, reports and GDS
# The ECO swaps flavors on the routed database (flow/common/eco.tcl), ahead of the final
# report. The fourth pass's tile had one scan hop of 105 um at 0.329 ns of slew at SS.
$(TILE_FINAL): $(TILE_ROUTE) $(STAMPS)/tile-final.sha1
	$(TILE_ORFS) do-6_1_fill do-6_1_fill.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_check.tcl RUN_LOG_NAME_STEM=6_eco_check
	$(TILE_ORFS) do-6_final.sdc do-6_report elapsed

$(TILE_GDS): $(TILE_FINAL)
	$(TILE_ORFS) do-gds

# timing at placement
tile-timing: $(TILE_PLACE)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/report_timing.tcl RUN_LOG_NAME_STEM=3_timing

# global route estimate
tile-route-estimate: $(TILE_PLACE)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_estimate.tcl RUN_LOG_NAME_STEM=3_route_estimate

# abstract views
# The views come from the routed tile with its extracted parasitics. Each Liberty view
# is written in a session with one corner loaded, from the functional
# constraints less set_driving_cell, which would add the clock port's driver to every arc.
tile-abstract: $(TILE_VIEWS)/tau_tile.lef $(TILE_VIEWS)/tau_tile_slow.lib $(TILE_VIEWS)/tau_tile_fast.lib \
  $(TILE_VIEWS)/tau_tile_typical.lib

$(TILE_VIEWS)/tau_tile_views.sdc: constraints/tau_tile_func.sdc
	mkdir -p $(TILE_VIEWS)
	grep -v set_driving_cell $< > $@

$(TILE_VIEWS)/tau_tile_%.lib: $(TILE_VIEW_DB) $(TILE_VIEWS)/tau_tile_views.sdc flow/tile/write_timing_view.tcl
	$(TILE_ORFS) run CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/tile/write_timing_view.tcl \
	  RUN_LOG_NAME_STEM=views_$* TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TILE_VIEW_SDC=$(TILE_VIEWS)/tau_tile_views.sdc TILE_VIEW=$@

$(TILE_VIEWS)/tau_tile.lef: $(TILE_VIEW_DB) flow/tile/write_abstract.tcl
	mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_lef TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TILE_VIEW=$@

# early views
# The top's synthesis, floorplan and placement read views of the tile after its clock
# tree, so that they can run while the tile is routed. Its clock tree and later stages
# read the routed tile's views.
TILE_EARLY_VIEWS ?= $(TILE_WORK)/views_cts
.PHONY: tile-early-views
tile-early-views: $(TILE_EARLY_VIEWS)/tau_tile.lef $(TILE_EARLY_VIEWS)/tau_tile_slow.lib $(TILE_EARLY_VIEWS)/tau_tile_fast.lib

$(TILE_EARLY_VIEWS)/tau_tile_views.sdc: constraints/tau_tile_func.sdc
	mkdir -p $(TILE_EARLY_VIEWS)
	grep -v set_driving_cell $< > $@

$(TILE_EARLY_VIEWS)/tau_tile_%.lib: $(TILE_CTS) $(TILE_EARLY_VIEWS)/tau_tile_views.sdc flow/tile/write_timing_view.tcl
	$(TILE_ORFS) run CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/tile/write_timing_view.tcl \
	  RUN_LOG_NAME_STEM=views_cts_$* TILE_VIEW_STAGE=4_cts TILE_VIEW_SDC=$(TILE_EARLY_VIEWS)/tau_tile_views.sdc TILE_VIEW=$@

$(TILE_EARLY_VIEWS)/tau_tile.lef: $(TILE_CTS) flow/tile/write_abstract.tcl
	mkdir -p $(TILE_EARLY_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/write_abstract.tcl \
	  RUN_LOG_NAME_STEM=views_cts_lef TILE_VIEW_STAGE=4_cts TILE_VIEW=$@

# layout picture
tile-picture: $(TILE_VIEWS)/tau_tile_placed.png

$(TILE_VIEWS)/tau_tile_placed.png: $(TILE_PLACE) scripts/tile_picture.py
	mkdir -p $(TILE_VIEWS)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/tile/write_def.tcl RUN_LOG_NAME_STEM=views_def \
	  TILE_VIEW=$(TILE_VIEWS)/tau_tile_placed.def
	$(PYTHON) scripts/tile_picture.py $(TILE_VIEWS)/tau_tile_placed.def $@ \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef)

# floorplan and scan check
tile-check: $(TILE_PLACE)
	$(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  TILE_CHECK_DB=$(if $(TILE_CHECK_DB),$(TILE_CHECK_DB),$(TILE_PLACE))

tile-clean:
	rm -rf $(TILE_WORK)

# top level
-include flow/top/top.mk

# own layout checks and gate-level simulations
-include flow/checks.mk
-include tests/gate.mk

# full sign-off
-include signoff.mk
include flow/handoff.mk

# continuous integration
-include ci.mk
