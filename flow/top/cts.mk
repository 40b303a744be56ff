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
# Each clock gate takes up to 30 delay buffers in front of its clock pin, until its
# registers' mean arrival is within 12 ps of the free-running registers' mean.
export TOP_GATE_BALANCE_STEP = 12
export TOP_GATE_BALANCE_LIMIT = 30
# Port registers further than 20 ps from the mean get delay buffers, or a leaf buffer
# of their own from a tree buffer within 80 um that arrives 40 to 490 ps ahead of the
# mean. The tiles' leaves, clocked early by the tiles' insertion delay, serve too.
export TOP_PORT_BALANCE_STEP = 20
export TOP_CHAIN_DELAY_GUESS = 24.8
export TOP_PORT_TAP_LEAD = 40
export TOP_PORT_TAP_WINDOW = 450
export TOP_PORT_TAP_REACH = 80
export TOP_PORT_LEAF_BUFFER = BUFx8_ASAP7_75t_L
# Each SRAM is clocked 40 ps ahead of the registers that drive it, from one of the six
# nearest early clock buffers and up to 30 delay buffers, for its 50 ps of input hold.
export TOP_SRAM_CLOCK_LEAD = 40
export TOP_SRAM_CLOCK_TRIES = 6
export TOP_SRAM_CLOCK_LIMIT = 30

# repair margins
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
