# Tile floorplan settings

# outline
# The die is 1:2 and the core keeps a margin of 1.08 um on every side. The width was
# found by measuring utilization on the placed database (cells and taps over the core,
# after global placement and repair, as make tile-check reports it) and scaling the
# core to the cell area. At four lanes 77.0 um read 50.3%, 75.8 um read 51.8% and
# 75.6 um 52.2%. At two lanes 64.26 um read 51.4%, and 63.882 um (1,183 sites)
# reads 52.0%.
export TILE_DIE_WIDTH ?= 63.882
export TILE_CORE_MARGIN = 1.08
export DIE_AREA := $(shell awk -v w=$(TILE_DIE_WIDTH) 'BEGIN { printf "0 0 %.3f %.3f", w, 2 * w }')
export CORE_AREA := $(shell awk -v w=$(TILE_DIE_WIDTH) -v m=$(TILE_CORE_MARGIN) 'BEGIN { printf "%.3f %.3f %.3f %.3f", m, m, w - m, 2 * w - m }')

# routing layers and the M6 bands
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export TILE_M6_BANDS = 3

# hooks
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL = $(TILE_FLOW)/pdn.tcl

