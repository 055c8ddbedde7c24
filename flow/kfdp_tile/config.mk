export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = kfdp_tile
export DESIGN_NICKNAME = kfdp_tile

# sources
export RTL_DIR ?= $(PROJECT_DIR)/rtl
# slang elaborates only the modules under the top, so every file of rtl/ can be read
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/*.sv))
export SDC_FILE = $(PROJECT_DIR)/flow/constraints/kfdp_tile.func.sdc

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export NUM_CORES = 4
