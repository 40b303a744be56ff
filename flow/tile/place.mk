# Tile placement settings

# slices
# The window takes the south 22% of the core height, the lanes the rest.
export TILE_WINDOW_FRACTION = 0.22
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TILE_FLOW)/slices.tcl

# scan chains
# Twenty chains of about 250 flops each run in vertical strips from the scan pins on the
# north edge and back.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_GROUPS = clk 0 20 all
export SCAN_COLUMN_WIDTH = 1.5
export SCAN_CHAIN_LIMIT = 300
# Each scan port gets a buffer of its own in the stitch step.
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# global placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# supplies of repair buffers
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
