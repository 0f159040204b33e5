# Slice synthesis

export DESIGN_NAME = psc_slice
export DESIGN_NICKNAME = psc_slice
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# RTL, package first
export SYNTH_HDL_FRONTEND = slang
# The two files that release 1.1 changed (the tile manager's) are read as
# released (rtl/release_1_0/), in the same order as before, so that the
# slice's netlist is release 1.0's.
RELEASE_1_0_FILES = psc_axi_reader.sv psc_tile_mgr.sv
export VERILOG_FILES = $(PROJECT_DIR)/rtl/psc_pkg.sv \
                       $(foreach file,$(filter-out %/psc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))),$\
                         $(if $(filter $(RELEASE_1_0_FILES),$(notdir $(file))),$(PROJECT_DIR)/rtl/release_1_0/$(notdir $(file)),$(file)))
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
