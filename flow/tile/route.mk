# Tile routing settings

# supplies of repair buffers after global routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# slew margin (%) of the repair after global routing (pre_route.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/pre_route.tcl
export TILE_ROUTE_SLEW_MARGIN = 20
