# Tile manager synthesis

export DESIGN_NAME = psc_tile_mgr
export DESIGN_NICKNAME = psc_tile_mgr
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# RTL, package first. Release 1.0's layout is built from the two files that
# release 1.1 changed as they were released (rtl/release_1_0/), in the same
# order as before; TM_RELEASE=1.1 reads rtl/ alone, for the functional ECO.
TM_RELEASE ?= 1.0
TM_RELEASE_1_0_FILES = psc_axi_reader.sv psc_tile_mgr.sv
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_DIR)/rtl/psc_pkg.sv \
                       $(foreach file,$(filter-out %/psc_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))),$\
                         $(if $(and $(filter 1.0,$(TM_RELEASE)),$(filter $(TM_RELEASE_1_0_FILES),$(notdir $(file)))),$\
                           $(PROJECT_DIR)/rtl/release_1_0/$(notdir $(file)),$(file)))
export SDC_FILE = $(PROJECT_DIR)/constraints/psc_tile_mgr.sdc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# Staging macros
export ADDITIONAL_LEFS = $(ASAP7_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeram_256x128.lib

# Slow corner, adders mapped by ABC, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The final database comes from the ECO stage on the routed one
ROUTED_STAGE = eco
