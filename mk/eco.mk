# Functional ECO of release 1.1 on the tile manager's released layout

PROJECT_DIR ?= $(abspath .)
ECO_BASE := $(PROJECT_DIR)/build/psc_tile_mgr
ECO_DIR := $(PROJECT_DIR)/build/psc_tile_mgr_rlast
ECO_PATCH_FILE := eco/rlast_check.patch
ECO_CHANGED_FILES := psc_axi_reader.sv psc_tile_mgr.sv

# The one register of the released netlist whose next state changed. New
# registers are found by name, and equivalence with the new netlist in the
# sign-off run proves that the list is complete.
ECO_REGISTERS := status_axi_error
ECO_PREFIX := eco_rlast

ECO_MAKE = $(MAKE) --no-print-directory LEVEL=psc_tile_mgr TM_RELEASE=1.1 BUILD_DIR=$(ECO_DIR) ROUTED_STAGE=eco_function

.PHONY: eco-rtl-check eco-function

# Apply the ECO's patch to a copy of release 1.0's files, which must give
# the files in rtl/ exactly
eco-rtl-check:
	rm -rf $(ECO_DIR)/rtl_patched
	mkdir -p $(ECO_DIR)/rtl_patched/rtl
	cp $(addprefix rtl/release_1_0/,$(ECO_CHANGED_FILES)) $(ECO_DIR)/rtl_patched/rtl/
	patch -d $(ECO_DIR)/rtl_patched -p1 --quiet < $(ECO_PATCH_FILE)
	for file in $(ECO_CHANGED_FILES); do cmp rtl/$$file $(ECO_DIR)/rtl_patched/rtl/$$file || exit 1; done
	@echo "eco-rtl-check: $(ECO_PATCH_FILE) on release 1.0's files gives rtl/"

# Synthesize release 1.1, patch the released database, then fill, stream
# and write the views as the flow does
eco-function: eco-rtl-check
	$(ECO_MAKE) final timing abstract

# The top's RTL is unchanged. Its ECO delays the tile manager's new timed
# pin, on the tile manager's new views, and its GDS takes the new layout.
ECO_TOP_BASE := $(PROJECT_DIR)/build/psc_top
ECO_TOP_DIR := $(PROJECT_DIR)/build/psc_top_rlast
ECO_TOP_ENDPOINTS := u_tile_mgr/m_axi_rlast

.PHONY: eco-top
eco-top:
	$(MAKE) --no-print-directory LEVEL=psc_top BUILD_DIR=$(ECO_TOP_DIR) TM_ABSTRACT=$(ECO_DIR) \
	  ROUTED_STAGE=eco_function final timing

ifeq ($(BUILD_DIR),$(ECO_DIR))
$(BUILD_DIR)/eco_patch.json: $(BUILD_DIR)/1_synth.v $(ECO_BASE)/1_synth.v flow/scripts/eco_patch.py
	python3 flow/scripts/eco_patch.py $(BUILD_DIR)/1_synth.v --released $(ECO_BASE)/1_synth.v \
	  $(addprefix --register ,$(ECO_REGISTERS)) --prefix $(ECO_PREFIX) --out $@ 2>&1 | tee $(BUILD_DIR)/logs/eco_patch.log; \
	  exit $${PIPESTATUS[0]}

ECO_FROM := $(ECO_BASE)
ECO_INPUTS := $(BUILD_DIR)/eco_patch.json
ECO_ENV := ECO_PATCH=$(BUILD_DIR)/eco_patch.json ECO_SETUP_MARGIN=250
endif
ifeq ($(BUILD_DIR),$(ECO_TOP_DIR))
ECO_FROM := $(ECO_TOP_BASE)
ECO_INPUTS := $(ECO_DIR)/psc_tile_mgr_ss.lib $(ECO_DIR)/psc_tile_mgr_ff.lib
ECO_ENV := ECO_PREFIX=$(ECO_PREFIX) ECO_ENDPOINTS="$(ECO_TOP_ENDPOINTS)"
endif

ifneq ($(ECO_FROM),)
$(BUILD_DIR)/eco_place.odb: $(ECO_FROM)/6_final.odb $(ECO_INPUTS) flow/scripts/eco_function.tcl flow/scripts/eco.tcl
	mkdir -p $(BUILD_DIR)/logs
	ECO_FUNCTION_STEP=place ECO_BASE=$(ECO_FROM) $(ECO_ENV) \
	  $(OPENROAD) flow/scripts/eco_function.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_function_place.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco_function.odb: $(BUILD_DIR)/eco_place.odb flow/scripts/eco_function.tcl
	ECO_FUNCTION_STEP=route ECO_BASE=$(ECO_FROM) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco_function.tcl 2>&1 \
	  | tee $(BUILD_DIR)/logs/eco_function_route.log; exit $${PIPESTATUS[0]}
endif

# Release 1.1's builds under the levels' names, for the checks and views
# that read every level: the slice as released, the tile manager's and the
# top's ECO builds
RELEASE_1_1 := $(PROJECT_DIR)/build/release_1_1
.PHONY: release-1.1-views
release-1.1-views:
	rm -rf $(RELEASE_1_1)
	mkdir -p $(RELEASE_1_1)
	ln -s ../psc_slice $(RELEASE_1_1)/psc_slice
	ln -s ../psc_tile_mgr_rlast $(RELEASE_1_1)/psc_tile_mgr
	ln -s ../psc_top_rlast $(RELEASE_1_1)/psc_top
