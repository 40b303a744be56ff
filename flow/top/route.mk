# Top routing and final settings

# routing
# Global routing repairs slew, capacitance, setup and hold on the routed estimate, with
# the HB delay cells free for hold as after the clock tree. Its repair_design takes a
# wider slew margin (%) than placement's, splits wires longer than the length given
# (um) and nets with more loads than the fanout given, since routed wires came out
# slower than the estimate (pre_route.tcl). In the fifth full pass 169 data nets had
# more than 32 loads and 75 more than 48.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_route.tcl
export TOP_ROUTE_SLEW_MARGIN = 30
export TOP_ROUTE_MAX_WIRE = 120
export TOP_ROUTE_MAX_FANOUT = 48
# The hold margin of the repair after global routing covers what hold loses from the
# global route's parasitics to the routed, extracted database, where the ECO's flavor
# swaps take over: on build B of 588ca5f within 2.8 ps for 99% of the scan inputs near
# the target and 5.0 ps for the data inputs. It also covers the ECO's balance of the clk
# local trees, which moves a tree's registers after this repair: at 6 ps, a tree moved
# 15.8 ps later at SS left three clock crossing paths into it 6.6 ps short at FF, on
# cells that were all of the slowest flavor already (run record Release 1.1).
export TOP_ROUTE_HOLD_MARGIN = 10
# The repair asks this much more hold (ps) at every tile input, where the tile's fast view
# is optimistic (pre_route.tcl); the hold uncertainty is the SDC's, which the tile clock
# pins' own value replaces for the repair.
export TOP_ROUTE_TILE_HOLD_EXTRA = 12
export TOP_ROUTE_HOLD_UNCERTAINTY = 8
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ECO after routing
# The repair with new cells is off by default: the detailed router sweeps the whole top
# in each of its first iterations however few nets changed, so the repair costs about a
# second detailed route (its first iteration alone took 62 minutes at 6 threads, run
# record Top ECO after routing). The flavor swaps always run. The repair's hold margin
# is smaller than the flow's, because it times on extracted parasitics.
export ECO_REPAIR ?= 0
# A clk local tree further than this from the clk registers' mean at SS (ps) is moved by
# the flavor of its chain.
export ECO_TREE_SLACK = 15
export ECO_HOLD_MARGIN = 8
# Hold paths with less slack than this (ps) on the ECO's own extraction get slower
# flavors. In the fourth full pass a path the swaps brought to +0.7 ps there read
# -1.1 ps in sign-off.
export ECO_HOLD_TARGET = 3
export ECO_REPAIR_TCL = $(TOP_FLOW)/hold_cells.tcl

# final report and GDS
# The SRAM is an abstract without layout, and the tile's GDS comes from its own flow.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final.tcl
export TOP_TILE_GDS ?= $(TAU_ROOT)/build/tile/results/asap7/tau_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128
