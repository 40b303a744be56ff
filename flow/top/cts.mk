# Top clock tree settings

# clock distribution
# clock_spine.tcl builds the trunks, the spine and a delay chain for every local tree,
# clock gate and SRAM, and names the local trees for the tree builder. clock_trim.tcl,
# sourced by post_cts.tcl, picks each chain's length.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_spine.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
export TOP_SPINE_BUFFER = BUFx16f_ASAP7_75t_L
export TOP_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_STEP = 60
export TOP_CHAIN_BUFFER = BUFx4_ASAP7_75t_L
export TOP_CHAIN_LENGTH = 14
export TOP_GATE_CLONE_MIN = 8
export TOP_CHAIN_GUESS = 8
# Sizes tried for the cell that starts each local tree, for steps finer than the chain's
export TOP_ROOT_SIZES = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export TOP_GATE_SIZES = ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
# The tile's views give its insertion delay without the SDC's late derate of 5%.
export TOP_TILE_INSERTION_DERATE = 1.05
# Each SRAM is clocked at least this far (ps, SS, placement estimate) ahead of the
# registers that drive it, for its 50 ps of input hold. At 40 ps the write data took
# hold cells to reach the flow's margin, and after routing SRAM 3's read -0.2 ps at FF
# (sixth full pass; its lead had come out at 28 ps). The sixth pass's routed top left
# 312 to 594 ps of setup slack into the SRAMs' inputs at SS and 161.6 ps of hold from
# SRAM 0's read data at SS, so a wider lead costs neither.
# The lead of 60 ps that this took until release 1.0 shrank once routed: the input
# registers' trees, with their longer wires, read faster extracted than estimated while
# the SRAM's chain read the same, so that on build B of 588ca5f every SRAM input lost
# hold from the global route to the extracted database (median 7.4 ps, worst 17.3 ps).
# At 90 ps the SRAM read data keep 110 ps of hold at FF and the write paths 229 ps of
# setup at SS on the tree's parasitics (run record Release 1.1).
export TOP_SRAM_CLOCK_LEAD = 90
export TOP_SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
# distance of the SRAM's clock driver from the SRAM's edge, beyond the row halo (um)
export TOP_SRAM_CLOCK_GAP = 3.0
# leaf clusters of the local trees: at most this many registers within this diameter
# (um). Clustered by the buffer's load limit alone, leaves reached 19 registers over
# 34 um and 99 ps of slew at TT against 60 (third full pass).
export TOP_LEAF_CLUSTER_SIZE = 12
export TOP_LEAF_CLUSTER_DIAMETER = 20
# A leaf driver farther than this from the middle of its registers (um) is moved there
# before the chains are trimmed.
export TOP_LEAF_REACH = 8
# A leaf whose registers span more than this (half perimeter, um) is split, into at
# most TOP_LEAF_PARTS parts, each with a copy of its driver (clock_leaves.tcl). In the
# fourth full pass all 12 clock pins over 60 ps at TT hung on leaves of 25 to 57 um.
export TOP_LEAF_SPAN = 30
export TOP_LEAF_PARTS = 4
# A part of a split leaf that comes out early gets chain buffers ahead of its driver,
# one for each step (ps) that it is early, in up to three rounds (clock_leaves.tcl). The
# step is taken no shorter than one chain buffer's delay, so that no round overshoots.
export TOP_LEAF_STEP = 30

# repair margins
# The hold margin of the repair after the tree covers what hold loses from the placement
# parasitics to the global route's, where the next repair (route.mk) takes over. On build
# B of 588ca5f that loss was within 3.2 ps for 99% of the scan inputs near the target and
# 6.8 ps for the data inputs (run record Release 1.1). At the flow's earlier 15 ps, the
# margin itself made up more than half of the hold cells. HOLD_SLACK_MARGIN is the flow's
# default for the stages that read it; post_cts.tcl and pre_route.tcl set it for their
# repairs.
export HOLD_SLACK_MARGIN = 15
export TOP_CTS_HOLD_MARGIN = 6
export SETUP_SLACK_MARGIN = 5
