export PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = kfdp_tile
export DESIGN_NICKNAME = kfdp_tile

# sources
export RTL_DIR ?= $(PROJECT_DIR)/rtl
# only the tile's own files, so that a change at the top leaves the tile's build alone
export VERILOG_FILES = $(RTL_DIR)/kfdp_pkg.sv $(RTL_DIR)/kfdp_clock_gate.sv $(sort $(wildcard $(RTL_DIR)/kfdp_tile*.sv))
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
