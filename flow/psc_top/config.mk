# Top synthesis

export DESIGN_NAME = psc_top
export DESIGN_NICKNAME = psc_top
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

# The top's own units, package first. The partitions come in as macros from
# their abstracts, because the frontend would otherwise elaborate their RTL
# down to the SRAMs.
export SYNTH_HDL_FRONTEND = slang
TOP_UNITS = psc_top psc_spoke_ingest psc_spoke_bcast psc_cfg_pipe psc_link_stage \
            psc_reset_sync psc_clock_gate
export VERILOG_FILES = $(PROJECT_DIR)/rtl/psc_pkg.sv $(foreach unit,$(TOP_UNITS),$(PROJECT_DIR)/rtl/$(unit).sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/psc_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 841.7

# Placement-stage abstracts of the partitions, slow corner. Release 1.1's
# top ECO reads the tile manager's views from its ECO build (TM_ABSTRACT).
ABSTRACT_HOME ?= $(PROJECT_DIR)/build
TM_ABSTRACT ?= $(ABSTRACT_HOME)/psc_tile_mgr
export ADDITIONAL_LEFS = $(ABSTRACT_HOME)/psc_slice/psc_slice.lef \
                         $(TM_ABSTRACT)/psc_tile_mgr.lef
export ADDITIONAL_LIBS = $(ABSTRACT_HOME)/psc_slice/psc_slice_ss.lib \
                         $(TM_ABSTRACT)/psc_tile_mgr_ss.lib

# Keep each unit's name on its cells, so that the floorplan can find the groups
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Slow corner, adders mapped by ABC, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Synthesis merges top_rst_n into its kept twin spoke_open, which both take
# top_rst_early_n. The synth target gives top_rst_n its own register again
# and moves the units' rst_n connections to it (scripts/split_registers.py):
# twin net, new register, submodule port.
SPLIT_REGISTERS = spoke_open top_rst_n rst_n

# Final layouts of the partitions, merged into the top's GDS
export BLOCK_GDS = $(ABSTRACT_HOME)/psc_slice/6_final.gds \
                   $(TM_ABSTRACT)/6_final.gds

# The final database comes from the ECO stage on the routed one
ROUTED_STAGE = eco
