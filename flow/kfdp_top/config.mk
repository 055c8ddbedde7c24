export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = kfdp_top
export DESIGN_NICKNAME = kfdp_top

# sources
export RTL_DIR ?= $(PROJECT_DIR)/rtl
# slang elaborates only the modules under the top. The tile's own files are left out, because
# the top reads the tile as its abstract.
export VERILOG_FILES = $(filter-out $(RTL_DIR)/kfdp_tile%,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/kfdp_top.func.sdc

# macros
# The tile is a black box here, given by the abstract that its own flow writes.
export TILE_DIR ?= $(PROJECT_DIR)/build/kfdp_tile
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(TILE_DIR)/kfdp_tile.lef
TILE_VIEW = $(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow))
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(TILE_DIR)/kfdp_tile_$(TILE_VIEW).lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export NUM_CORES = 4
