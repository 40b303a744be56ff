# Tile routing settings

# supplies of repair buffers after global routing
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export DETAILED_ROUTE_END_ITERATION = 64
