# Top routing and final settings

# routing
# Repair after global routing is skipped in this pass. On the first full top it spent
# over 40 minutes on 1,951 hold endpoints, most of them scan hops between flops of
# different clock gate branches that the tree skews by about 100 ps, and had reached
# half of them. The hold left after the tree's repair is judged at sign-off.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# final report and GDS
# The SRAM is an abstract without layout, and the tile's GDS comes from its own flow.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final.tcl
export TOP_TILE_GDS ?= $(TAU_ROOT)/build/tile/results/asap7/tau_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram_256x128
