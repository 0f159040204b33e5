# Slice synthesis

export DESIGN_NAME = psc_slice
export DESIGN_NICKNAME = psc_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# RTL, package first
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/psc_pkg.sv \
                       $(filter-out %/psc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/psc_slice.sdc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# Line banks and tile buffer
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow corner, adders mapped by ABC, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The final database comes from threshold swaps alone on the routed one
ROUTED_STAGE = swap
