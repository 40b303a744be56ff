# Tile clock tree settings

export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export TAU_SDC = $(SDC_FILE)

# Hold inside a tile reads a few picoseconds worse in flat timing of the top than alone,
# so the tile keeps a margin for it.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5
