# Project checks: four-state reset, scan shift, SLVT share

PROJECT_DIR ?= $(abspath .)
LEVEL ?= psc_slice
CHECK_DIR := $(PROJECT_DIR)/build/checks
CHECK_STAGE ?= place
PARTITIONS := psc_slice psc_tile_mgr

# The top's chains run through the partitions, so its check reads their databases too
CHECK_LEVELS = $(if $(filter psc_top,$(LEVEL)),psc_top $(PARTITIONS),$(LEVEL))
CHECK_DBS = $(foreach level,$(CHECK_LEVELS),$(PROJECT_DIR)/build/$(level)/$(CHECK_STAGE).odb)
SCAN_REPORT = $(if $(filter psc_top,$(LEVEL)),,--report $(PROJECT_DIR)/build/$(LEVEL)/reports/scan_chains.txt)
SCAN_FAULT_CHAIN = $(if $(filter psc_top,$(LEVEL)),20,1)
SLVT_DBS ?= $(foreach level,psc_top $(PARTITIONS),$(PROJECT_DIR)/build/$(level)/$(CHECK_STAGE).odb)

.PHONY: xstate xstate-selftest scan-shift scan-selftest slvt-share

# Four-state reset check on the RTL, or on the netlists in XSTATE_NETLISTS
xstate:
	python3 scripts/xstate_check.py --work $(CHECK_DIR)/xstate $(XSTATE_NETLISTS)

# Run the same check on a copy of the RTL whose dropped-packet counter has no
# reset, which it must fail on status_dropped
xstate-selftest:
	rm -rf $(CHECK_DIR)/xstate_fault
	mkdir -p $(CHECK_DIR)/xstate_fault/rtl
	cp rtl/*.sv $(CHECK_DIR)/xstate_fault/rtl/
	sed -i "s/dropped <= '0;/dropped <= dropped;/" $(CHECK_DIR)/xstate_fault/rtl/psc_spoke_ingest.sv
	! cmp -s rtl/psc_spoke_ingest.sv $(CHECK_DIR)/xstate_fault/rtl/psc_spoke_ingest.sv
	set -o pipefail; ! python3 scripts/xstate_check.py --rtl-dir $(CHECK_DIR)/xstate_fault/rtl \
	  --work $(CHECK_DIR)/xstate_fault/run | tee $(CHECK_DIR)/xstate_fault/check.log
	grep -q "FAIL status_dropped is xxxx" $(CHECK_DIR)/xstate_fault/check.log
	grep -q "^XSTATE FAIL" $(CHECK_DIR)/xstate_fault/check.log
	@echo "xstate-selftest: the check failed on the copy without the reset, as it must"

# Scan shift through every chain of LEVEL at CHECK_STAGE
scan-shift:
	python3 scripts/scan_shift.py $(CHECK_DBS) $(SCAN_REPORT) --work $(CHECK_DIR)/scan_$(LEVEL)

# Run the same simulation with one SI tied to 0, which it must report as a broken chain
scan-selftest:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; ! python3 scripts/scan_shift.py $(CHECK_DBS) $(SCAN_REPORT) --break-chain $(SCAN_FAULT_CHAIN) \
	  --work $(CHECK_DIR)/scan_fault_$(LEVEL) | tee $(CHECK_DIR)/scan_fault_$(LEVEL).log
	grep -q "^chain *$(SCAN_FAULT_CHAIN)  broken" $(CHECK_DIR)/scan_fault_$(LEVEL).log
	grep -q "^SCAN FAIL: 1 of" $(CHECK_DIR)/scan_fault_$(LEVEL).log
	@echo "scan-selftest: the simulation found the broken chain $(SCAN_FAULT_CHAIN), as it must"

# SLVT share of every level and of the whole block
slvt-share:
	python3 scripts/slvt_share.py $(SLVT_DBS)
