# Scan converter build

SHELL := /bin/bash
LEVEL ?= psc_slice
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
PROJECT_DIR := $(abspath .)
BUILD_DIR := $(PROJECT_DIR)/build/$(LEVEL)

include flow/$(LEVEL)/config.mk

ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/$(LEVEL)/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

export LEVEL THREADS FLOW_HOME BUILD_DIR DONT_USE

OPENROAD := openroad -exit -no_init -threads $(THREADS)
SDC := constraints/$(LEVEL).sdc
LEVEL_SCRIPTS := $(wildcard flow/$(LEVEL)/*.tcl) flow/scripts/common.tcl

.PHONY: synth floorplan macros pins taps pdn scan_swap global_place scan_stitch resize detail_place place check_floorplan image clean

# Synthesis by ORFS at the slow corner
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(SDC) flow/$(LEVEL)/config.mk scripts/split_registers.py
	mkdir -p $(BUILD_DIR)/logs
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(LEVEL)/config.mk \
	  WORK_HOME=$(ORFS_WORK) DONT_USE_CELLS="$(DONT_USE)" synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD_DIR)/1_synth.v.tmp
	$(if $(SPLIT_REGISTERS),python3 scripts/split_registers.py $(BUILD_DIR)/1_synth.v.tmp $(DESIGN_NAME) $(SPLIT_REGISTERS))
	mv $(BUILD_DIR)/1_synth.v.tmp $(BUILD_DIR)/1_synth.v
	cp $(ORFS_WORK)/reports/asap7/$(LEVEL)/base/synth_stat.txt $(BUILD_DIR)/synth_stat.txt

# Own stages, each from the previous database
$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl $(LEVEL_SCRIPTS) $(SDC)
	mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/floorplan.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/macros.odb: $(BUILD_DIR)/floorplan.odb flow/scripts/macros.tcl
	$(OPENROAD) flow/scripts/macros.tcl 2>&1 | tee $(BUILD_DIR)/logs/macros.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/pins.odb: $(BUILD_DIR)/macros.odb flow/scripts/pins.tcl
	$(OPENROAD) flow/scripts/pins.tcl 2>&1 | tee $(BUILD_DIR)/logs/pins.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/taps.odb: $(BUILD_DIR)/pins.odb flow/scripts/taps.tcl
	$(OPENROAD) flow/scripts/taps.tcl 2>&1 | tee $(BUILD_DIR)/logs/taps.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/pdn.odb: $(BUILD_DIR)/taps.odb flow/scripts/pdn.tcl
	$(OPENROAD) flow/scripts/pdn.tcl 2>&1 | tee $(BUILD_DIR)/logs/pdn.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/scan_swap.odb: $(BUILD_DIR)/pdn.odb flow/scripts/scan_swap.tcl
	$(OPENROAD) flow/scripts/scan_swap.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan_swap.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/global_place.odb: $(BUILD_DIR)/scan_swap.odb flow/scripts/global_place.tcl
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/global_place.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/scan_stitch.odb: $(BUILD_DIR)/global_place.odb flow/scripts/scan_stitch.tcl
	$(OPENROAD) flow/scripts/scan_stitch.tcl 2>&1 | tee $(BUILD_DIR)/logs/scan_stitch.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/resize.odb: $(BUILD_DIR)/scan_stitch.odb flow/scripts/resize.tcl
	$(OPENROAD) flow/scripts/resize.tcl 2>&1 | tee $(BUILD_DIR)/logs/resize.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/resize.odb flow/scripts/detail_place.tcl
	$(OPENROAD) flow/scripts/detail_place.tcl 2>&1 | tee $(BUILD_DIR)/logs/detail_place.log; exit $${PIPESTATUS[0]}

floorplan: $(BUILD_DIR)/floorplan.odb
macros: $(BUILD_DIR)/macros.odb
pins: $(BUILD_DIR)/pins.odb
taps: $(BUILD_DIR)/taps.odb
pdn: $(BUILD_DIR)/pdn.odb
scan_swap: $(BUILD_DIR)/scan_swap.odb
global_place: $(BUILD_DIR)/global_place.odb
scan_stitch: $(BUILD_DIR)/scan_stitch.odb
resize: $(BUILD_DIR)/resize.odb
detail_place: $(BUILD_DIR)/place.odb
place: $(BUILD_DIR)/place.odb check_floorplan $(if $(filter psc_top,$(LEVEL)),channels)

# Floorplan targets on the placed database, then the same check on each
# fault, which it must fail under the check of the fault's name. A partition
# gets a macro turned the wrong way. The top gets its tile manager moved 2 um
# east, past the 10 um channel, and a slice moved onto its neighbour.
FLOORPLAN_CHECK = scripts/$(if $(filter psc_top,$(LEVEL)),check_top_floorplan,check_floorplan).tcl
FLOORPLAN_FAULTS = $(if $(filter psc_top,$(LEVEL)),channels partitions,orientation)

check_floorplan: $(BUILD_DIR)/place.odb
	$(OPENROAD) $(FLOORPLAN_CHECK) 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log; exit $${PIPESTATUS[0]}
	for fault in $(FLOORPLAN_FAULTS); do \
	  log=$(BUILD_DIR)/logs/check_floorplan_$$fault.log; \
	  ! CHECK_FAULT=$$fault $(OPENROAD) $(FLOORPLAN_CHECK) > $$log 2>&1 || exit 1; \
	  grep "^FAIL $$fault" $$log || exit 1; \
	done

# Picture of the placed layout
image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/place.odb flow/scripts/layout_boxes.tcl flow/scripts/layout_image.py
	$(OPENROAD) flow/scripts/layout_boxes.tcl
	$(PYTHON_EXE) flow/scripts/layout_image.py

clean:
	rm -rf $(BUILD_DIR)

# Clock tree, routing and the final database
ROUTE_THREADS ?= 8
ROUTED_STAGE ?= detail_route
FINAL_FILES := $(foreach kind,odb def v,$(BUILD_DIR)/6_final.$(kind))
CORNER_SPEF := $(foreach corner,ss tt ff,$(BUILD_DIR)/6_final_$(corner).spef)

.PHONY: cts global_route detail_route eco swap final gds timing route_image views

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb flow/scripts/cts.tcl
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(BUILD_DIR)/logs/cts.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/global_route.odb: $(BUILD_DIR)/cts.odb flow/scripts/global_route.tcl
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/global_route.log; exit $${PIPESTATUS[0]}

# The router runs on its own thread count, pinned to ROUTE_CPUS if given
$(BUILD_DIR)/detail_route.odb: $(BUILD_DIR)/global_route.odb flow/scripts/detail_route.tcl
	$(if $(ROUTE_CPUS),taskset -c $(ROUTE_CPUS)) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/detail_route.tcl 2>&1 | tee $(BUILD_DIR)/logs/detail_route.log; exit $${PIPESTATUS[0]}

# Incremental repair of the routed database, used with ROUTED_STAGE=eco,
# on wires extracted in a session of their own
$(BUILD_DIR)/detail_route.spef: $(BUILD_DIR)/detail_route.odb flow/scripts/extract.tcl
	EXTRACT_STAGE=detail_route $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_detail_route.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco_setup.odb: $(BUILD_DIR)/detail_route.odb $(BUILD_DIR)/detail_route.spef flow/scripts/eco.tcl
	ECO_STEP=setup $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_setup.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco_route.odb: $(BUILD_DIR)/eco_setup.odb $(BUILD_DIR)/detail_route.spef flow/scripts/eco.tcl
	ECO_STEP=route ROUTE_THREADS=$(ROUTE_THREADS) openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco.log; exit $${PIPESTATUS[0]}

# Threshold swaps on the ECO's own extracted wires, which need no new wires
$(BUILD_DIR)/eco_route.spef: $(BUILD_DIR)/eco_route.odb flow/scripts/extract.tcl
	EXTRACT_STAGE=eco_route $(OPENROAD) flow/scripts/extract.tcl 2>&1 | tee $(BUILD_DIR)/logs/extract_eco_route.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_route.odb $(BUILD_DIR)/eco_route.spef flow/scripts/eco_swap.tcl
	$(OPENROAD) flow/scripts/eco_swap.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_swap.log; exit $${PIPESTATUS[0]}

# Threshold swaps alone on the detailed route, used with ROUTED_STAGE=swap
$(BUILD_DIR)/swap.odb: $(BUILD_DIR)/detail_route.odb $(BUILD_DIR)/detail_route.spef flow/scripts/eco_swap.tcl
	SWAP_FROM=detail_route SWAP_TO=swap $(OPENROAD) flow/scripts/eco_swap.tcl 2>&1 | tee $(BUILD_DIR)/logs/swap.log; exit $${PIPESTATUS[0]}

$(FINAL_FILES) &: $(BUILD_DIR)/$(ROUTED_STAGE).odb flow/scripts/final.tcl
	ROUTED_STAGE=$(ROUTED_STAGE) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(BUILD_DIR)/logs/final.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def flow/scripts/stream_gds.py
	$(PYTHON_EXE) flow/scripts/stream_gds.py 2>&1 | tee $(BUILD_DIR)/logs/stream_gds.log; exit $${PIPESTATUS[0]}

# Extraction and timing at each corner, each in a session of its own
$(BUILD_DIR)/6_final_%.spef: $(BUILD_DIR)/6_final.odb flow/scripts/final_timing.tcl
	TIMING_CORNER=$* $(OPENROAD) flow/scripts/final_timing.tcl 2>&1 | tee $(BUILD_DIR)/logs/final_timing_$*.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/final.png: $(BUILD_DIR)/6_final.gds flow/scripts/route_image.py
	$(PYTHON_EXE) flow/scripts/route_image.py

cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detail_route: $(BUILD_DIR)/detail_route.odb
eco: $(BUILD_DIR)/eco.odb
swap: $(BUILD_DIR)/swap.odb
final: $(FINAL_FILES) $(BUILD_DIR)/6_final.gds
gds: $(BUILD_DIR)/6_final.gds
timing: $(CORNER_SPEF)
route_image: $(BUILD_DIR)/final.png

# Abstract of a partition from its final database: the LEF, then the Liberty
# view at each corner, each in an openroad session of its own
ABSTRACT_VIEWS := $(BUILD_DIR)/$(LEVEL).lef $(foreach corner,ss tt ff,$(BUILD_DIR)/$(LEVEL)_$(corner).lib)

.PHONY: abstract
abstract: $(ABSTRACT_VIEWS)
views: abstract timing

# ABSTRACT_DB=place builds a placement-stage abstract instead, for a top
# that is synthesized before its partitions are routed (as in CI)
ABSTRACT_DB ?= 6_final
ABSTRACT_SPEF = $(if $(filter 6_final,$(ABSTRACT_DB)),$(BUILD_DIR)/6_final_%.spef,$(BUILD_DIR)/$(ABSTRACT_DB).odb)
export ABSTRACT_DB

$(BUILD_DIR)/$(LEVEL).lef: $(BUILD_DIR)/$(ABSTRACT_DB).odb flow/scripts/abstract.tcl
	ABSTRACT_VIEW=lef $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/abstract_lef.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/$(LEVEL)_%.lib: $(ABSTRACT_SPEF) flow/scripts/abstract.tcl $(SDC)
	ABSTRACT_VIEW=$* $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/abstract_$*.log; exit $${PIPESTATUS[0]}

# Write LEVEL's slow view with one model constraint moved by 1 ps, which the
# derate step must refuse, since the model no longer follows from the slacks
ABSTRACT_SELFTEST_DIR ?= $(BUILD_DIR)/abstract_selftest
ABSTRACT_SELFTEST_PIN ?= $(if $(filter psc_tile_mgr,$(LEVEL)),s1_up_valid,up_ready)
.PHONY: abstract-selftest
abstract-selftest:
	rm -rf $(ABSTRACT_SELFTEST_DIR)
	mkdir -p $(ABSTRACT_SELFTEST_DIR)
	set -o pipefail; ! ABSTRACT_VIEW=ss ABSTRACT_OUT=$(ABSTRACT_SELFTEST_DIR) ABSTRACT_SELFTEST_PIN=$(ABSTRACT_SELFTEST_PIN) \
	  $(OPENROAD) flow/scripts/abstract.tcl 2>&1 | tee $(ABSTRACT_SELFTEST_DIR)/abstract_ss.log
	grep -q "Self-test: moved the setup constraint of $(ABSTRACT_SELFTEST_PIN)" $(ABSTRACT_SELFTEST_DIR)/abstract_ss.log
	grep -q "constraints do not follow from the slacks" $(ABSTRACT_SELFTEST_DIR)/abstract_ss.log
	@echo "abstract-selftest: the derate step refused the model with one constraint moved by 1 ps, as it must"

# Top: synthesis reads the partitions' abstracts, which their own levels build
ifeq ($(LEVEL),psc_top)
.PHONY: spoke_path channels power_sources grid_check grid_drop clock_balance

$(BUILD_DIR)/1_synth.v: $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(ABSTRACT_HOME)/psc_slice/psc_slice%:
	$(MAKE) abstract LEVEL=psc_slice

$(ABSTRACT_HOME)/psc_tile_mgr/psc_tile_mgr%:
	$(MAKE) abstract LEVEL=psc_tile_mgr

$(ABSTRACT_HOME)/psc_slice/6_final.gds:
	$(MAKE) final LEVEL=psc_slice

$(ABSTRACT_HOME)/psc_tile_mgr/6_final.gds:
	$(MAKE) final LEVEL=psc_tile_mgr

# The partitions' final layouts go into the top's GDS
$(BUILD_DIR)/6_final.gds: $(BLOCK_GDS)

# Register hops of the spoke path on the placed top, each of which must meet timing
spoke_path: $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/psc_top/spoke_path.tcl 2>&1 | tee $(BUILD_DIR)/logs/spoke_path.log; exit $${PIPESTATUS[0]}

# Joins of the top's M6 straps to the partitions' M5 supply pins
grid_check: $(BUILD_DIR)/6_final.odb
	$(OPENROAD) flow/psc_top/grid_check.tcl 2>&1 | tee $(BUILD_DIR)/logs/grid_check.log; exit $${PIPESTATUS[0]}

# Clock arrivals of the top's registers against each partition's registers,
# after the tree or, with CLOCK_STAGE=global_route, on the routed estimate
clock_balance: $(BUILD_DIR)/$(or $(CLOCK_STAGE),cts).odb
	CLOCK_STAGE=$(or $(CLOCK_STAGE),cts) $(OPENROAD) flow/psc_top/clock_balance.tcl 2>&1 | tee $(BUILD_DIR)/logs/clock_balance.log; exit $${PIPESTATUS[0]}

# Utilization of the channels and the edge margin
channels: $(BUILD_DIR)/place.odb
	$(OPENROAD) flow/psc_top/channels.tcl 2>&1 | tee $(BUILD_DIR)/logs/channels.log; exit $${PIPESTATUS[0]}

# Static drop of the top's grid with each partition's own power, fed at the
# top's feed points; GRID_STAGE, GRID_DB, GRID_LEFS and GRID_POWER choose the inputs
grid_drop: $(BUILD_DIR)/$(or $(GRID_STAGE),6_final).odb
	$(OPENROAD) flow/psc_top/grid_drop.tcl 2>&1 | tee $(BUILD_DIR)/logs/grid_drop.log; exit $${PIPESTATUS[0]}

# Feed points of the top and of each partition's own IR analysis, written
# into signoff/ and committed, since the sign-off configurations include them
power_sources: $(BUILD_DIR)/pdn.odb flow/psc_top/power_sources.tcl flow/psc_top/partition_sources.tcl
	$(OPENROAD) flow/psc_top/power_sources.tcl 2>&1 | tee $(BUILD_DIR)/logs/power_sources.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) flow/psc_top/partition_sources.tcl 2>&1 | tee $(BUILD_DIR)/logs/partition_sources.log; exit $${PIPESTATUS[0]}
endif

# Own checks: four-state reset, scan shift, SLVT share
include mk/checks.mk

# Checks run on every landing
.PHONY: ci
ci:
	bash scripts/ci.sh

# Flat timing across the levels, port-slack record and IR shares
include mk/flat.mk

# Full sign-off of every level, and the own checks' self-tests
include mk/signoff.mk

# Hand-off views from the final databases, and their read-back
include mk/handoff.mk

# Functional ECO of release 1.1
include mk/eco.mk
