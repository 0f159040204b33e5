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

ifeq ($(BUILD_DIR),$(ECO_DIR))
$(BUILD_DIR)/eco_patch.json: $(BUILD_DIR)/1_synth.v $(ECO_BASE)/1_synth.v flow/scripts/eco_patch.py
	python3 flow/scripts/eco_patch.py $(BUILD_DIR)/1_synth.v --released $(ECO_BASE)/1_synth.v \
	  $(addprefix --register ,$(ECO_REGISTERS)) --prefix $(ECO_PREFIX) --out $@ 2>&1 | tee $(BUILD_DIR)/logs/eco_patch.log; \
	  exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco_place.odb: $(ECO_BASE)/6_final.odb $(BUILD_DIR)/eco_patch.json flow/scripts/eco_function.tcl flow/scripts/eco.tcl
	ECO_FUNCTION_STEP=place ECO_BASE=$(ECO_BASE) ECO_PATCH=$(BUILD_DIR)/eco_patch.json \
	  $(OPENROAD) flow/scripts/eco_function.tcl 2>&1 | tee $(BUILD_DIR)/logs/eco_function_place.log; exit $${PIPESTATUS[0]}

$(BUILD_DIR)/eco_function.odb: $(BUILD_DIR)/eco_place.odb flow/scripts/eco_function.tcl
	ECO_FUNCTION_STEP=route ECO_BASE=$(ECO_BASE) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) flow/scripts/eco_function.tcl 2>&1 \
	  | tee $(BUILD_DIR)/logs/eco_function_route.log; exit $${PIPESTATUS[0]}
endif
