# Tile flow settings

export DESIGN_NAME = tau_tile
export DESIGN_NICKNAME = tau_tile
export PLATFORM = asap7

ifeq ($(strip $(TAU_ROOT)),)
TAU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif
export TAU_ROOT
export TILE_FLOW = $(TAU_ROOT)/flow/tile
export COMMON_FLOW = $(TAU_ROOT)/flow/common

# sources
ifeq ($(strip $(TILE_SOURCES)),)
TILE_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TAU_ROOT)/designs/tau_tile.json)
endif
export VERILOG_FILES := $(addprefix $(TAU_ROOT)/,$(TILE_SOURCES))
export SDC_FILE = $(TAU_ROOT)/constraints/tau_tile_func.sdc

# corners
# Synthesis maps at the slow corner, and every later step repairs both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The typical corner serves only the typical timing view, which sign-off reads at the top.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# cell choice
# LVT is listed first, so flops, tie cells and the clock tree use it. SLVT is allowed
# in mapping and repair and is held to a quarter of the cells by the floorplan check. DFFHQx4 has no scan twin
# and is barred by DONT_USE_CELLS on make's command line, because the platform sets that
# variable after this file.
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size, so adders are
# left to the Kogge-Stone map and ABC's speed script. ABC_AREA stays off because its
# script pushes about a third of the cells to SLVT, over the quarter allowed. Module
# boundaries are kept, so registers keep their instance paths for the slice placement
# and equal registers of different lanes are not merged.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 891

# later stages
include $(TILE_FLOW)/floorplan.mk
include $(TILE_FLOW)/place.mk
include $(TILE_FLOW)/cts.mk
include $(TILE_FLOW)/route.mk
