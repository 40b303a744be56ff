# Top clock tree settings

# clock trees
# The tiles are sinks of the clk tree with the insertion delay of their views. The SRAM
# clock pins are hung on the register tree after it is built, and the axi_clk root is
# delayed to the clk tree's mean arrival.
export PRE_CTS_TCL = $(TOP_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_AXI_ROOT_BUFFER = BUFx4_ASAP7_75t_L
export TOP_AXI_ROOT_STEP = 12
export TOP_AXI_ROOT_LIMIT = 60
# Each SRAM is clocked 40 ps ahead of the registers that drive it, from one of the six
# nearest early clock buffers and up to 30 delay buffers, for its 50 ps of input hold.
export TOP_SRAM_CLOCK_LEAD = 40
export TOP_SRAM_CLOCK_TRIES = 6
export TOP_SRAM_CLOCK_LIMIT = 30

# repair margins
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5
