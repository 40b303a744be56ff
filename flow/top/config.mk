# Top flow settings

export DESIGN_NAME = tau_top
export DESIGN_NICKNAME = tau_top
export PLATFORM = asap7

TAU_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TAU_ROOT
export TOP_FLOW = $(TAU_ROOT)/flow/top
export COMMON_FLOW = $(TAU_ROOT)/flow/common

# sources
# The tile is a hardened block, read as a black box from its Liberty, so its own
# sources are left out of the top's synthesis.
TILE_ONLY_SOURCES = rtl/tau_seed_lane.sv rtl/tau_window.sv rtl/tau_cand_list.sv \
  rtl/tau_cand_merge.sv rtl/tau_tile_ctrl.sv rtl/tau_tile.sv
TOP_SOURCES ?= $(filter-out $(TILE_ONLY_SOURCES),$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TAU_ROOT)/designs/tau_top.json))
export VERILOG_FILES = $(addprefix $(TAU_ROOT)/,$(TOP_SOURCES))
export SDC_FILE = $(TAU_ROOT)/constraints/tau_top_func.sdc
export TOP_SDC = $(SDC_FILE)
export TAU_SDC = $(SDC_FILE)

# The flow leaves scan_enable free, see the functional SDC.
export TOP_FLOW_SCAN_FREE = 1

# macros
TILE_VIEWS ?= $(TAU_ROOT)/build/tile/views
export TOP_TILE_LEF ?= $(TILE_VIEWS)/tau_tile.lef
export TOP_TILE_SLOW_LIB ?= $(TILE_VIEWS)/tau_tile_slow.lib
export TOP_TILE_FAST_LIB ?= $(TILE_VIEWS)/tau_tile_fast.lib
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(TOP_TILE_LEF) $(SRAM_LEF)
export ADDITIONAL_LIBS = $(TOP_TILE_SLOW_LIB) $(SRAM_LIB)

# corners
# Synthesis maps at the slow corner, and every later step repairs both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_SLOW_LIB) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB) $(SRAM_LIB)

# cell choice
# LVT is listed first, so flops, tie cells and the clock tree use it. DFFHQx4 has no
# scan twin and is barred by DONT_USE_CELLS on make's command line (see top.mk),
# because the platform sets that variable after this file.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 891

# floorplan
# The outline follows from the tile's size, see scripts/top_outline.py. The band holds
# the upright SRAMs with their logic columns, the feeder, median, row bus and candidate
# output; the strip holds the AXI slave and the configuration registers.
export TOP_CHANNEL = 8.0
export TOP_BAND_HEIGHT = 90.0
export TOP_STRIP_HEIGHT = 8.0
# The edge margin is three steps of the tile grid and less than the core inset plus
# the row halo, so no row is left between an outer tile and the core's edge. Such a
# row lay beyond the last M7 straps, and its rails floated.
export TOP_EDGE_MARGIN = 1.296
TOP_OUTLINE = python3 $(TAU_ROOT)/scripts/top_outline.py $(TOP_TILE_LEF) $(TOP_CHANNEL) $(TOP_BAND_HEIGHT) $(TOP_STRIP_HEIGHT) $(TOP_EDGE_MARGIN)
export DIE_AREA := $(shell $(TOP_OUTLINE))
export CORE_AREA := $(shell $(TOP_OUTLINE) --core)
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl

# later stages
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
