# Top placement settings

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# Cells take under a tenth of the free core, so the routability loop only costs time
# (seven of the first run's eight minutes of global placement).
export GPL_ROUTABILITY_DRIVEN = 0

# scan chains
# Fifteen core chains run through the logic band from their pins on the south edge and
# back. The core flops of the north strip form chain 15 and the AXI flops chain 16, both
# with pins in the middle of the north edge.
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAIN_GROUPS = clk 0 15 south clk 15 1 north axi_clk 16 1 all
export SCAN_COLUMN_WIDTH = 3.0
export SCAN_CHAIN_LIMIT = 300
# Each scan port gets a buffer of its own in the stitch step.
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# supplies of repair buffers
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl

# slew margin of every repair_design
# Extraction read the reset fanout's slews up to 19% above the estimate after global
# routing (0.380 ns against the 0.32 ns limit at SS, third full pass).
export SLEW_MARGIN = 20
