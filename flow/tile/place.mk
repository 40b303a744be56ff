# Tile placement settings

# slices
# The window takes the south 22% of the core height, the lanes the rest.
export TILE_WINDOW_FRACTION = 0.22
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/slices.tcl

# global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# supplies of repair buffers
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
