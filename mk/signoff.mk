# Full sign-off and the own checks' self-tests

PROJECT_DIR ?= $(abspath .)
FULL_DIR ?= $(PROJECT_DIR)/build/full_signoff
SELFTEST_DIR ?= $(PROJECT_DIR)/build/checks/selftest
FULL_OUT = build/signoff/$(1)_full
FULL_REPORT = $(call FULL_OUT,$(1))/report.json

# Options added to every sign-off run, such as --record, which rewrites
# runs/signoff.csv. --release compares the figures with that record and
# cannot write it, so a release takes a --record run first and commits the
# record, then --release (the sign-off command refused the two together).
SIGNOFF_FLAGS ?=

# Each step's log and result go to FULL_DIR, and a failed step does not stop the run
STEP = bash scripts/signoff_steps.sh step $(FULL_DIR)

# The flow's make is named through a variable, so that make -n signoff lists
# the steps without starting them. Thread counts are fixed for the whole run.
FLOW_MAKE = $(MAKE) --no-print-directory THREADS=4 ROUTE_THREADS=8

# Port budgets that the final netlists are built with: after the one
# rebudget of the slice ports. The record from before it is in runs/.
SIGNOFF_FLAT_STAGE ?= after

SIGNOFF_STEPS := \
  flow/psc_slice flow/psc_tile_mgr flow/psc_top \
  signoff/psc_slice signoff/psc_tile_mgr signoff/psc_top \
  floorplan/psc_slice floorplan/psc_tile_mgr floorplan/psc_top \
  xstate/rtl xstate/final xstate/selftest \
  scan_shift/psc_slice scan_shift/psc_tile_mgr scan_shift/psc_top scan_shift/selftest \
  slvt_share slvt_share/selftest \
  flat_timing flat_timing/selftest port_slack abstract/selftest \
  ir_share ir_share/selftest

# A step that reads a level's build runs only after that level's flow passed
NEEDS = $(foreach level,$(1),--needs flow/$(level))
ALL_LEVELS := psc_slice psc_tile_mgr psc_top

.PHONY: signoff signoff-summary slvt-selftest ir-selftest

# Every level to GDS from its own sources, then the sign-off command on each
# level and the own checks on the final databases. The partitions are built
# first, side by side, because the top is synthesized on their abstracts;
# they are signed off while the top is built, since the top's levels check
# reads their runs.
signoff:
	rm -rf $(FULL_DIR) $(foreach level,$(ALL_LEVELS),$(call FULL_OUT,$(level)))
	mkdir -p $(FULL_DIR)

# Build the two partitions side by side, each with its fixed thread counts
	$(STEP) flow/psc_slice -- $(FLOW_MAKE) final timing abstract LEVEL=psc_slice & \
	$(STEP) flow/psc_tile_mgr -- $(FLOW_MAKE) final timing abstract LEVEL=psc_tile_mgr & \
	wait

# Build the top while the partitions are signed off and their own checks
# run (the checks one after another, mostly single-threaded, on the cores
# that the top's flow leaves free)
	$(STEP) flow/psc_top $(call NEEDS,psc_slice psc_tile_mgr) -- $(FLOW_MAKE) final timing LEVEL=psc_top & \
	( $(STEP) signoff/psc_slice --verdict '^SIGNOFF PASS' $(call NEEDS,psc_slice) -- \
	    signoff run signoff/psc_slice.toml -j 4 --out $(call FULL_OUT,psc_slice) $(SIGNOFF_FLAGS); \
	  $(STEP) ir_share/selftest $(call NEEDS,psc_slice) -- $(FLOW_MAKE) ir-selftest SELFTEST_DIR=$(FULL_DIR)/selftest \
	    IR_SELFTEST_REPORT=$(call FULL_REPORT,psc_slice) ) & \
	$(STEP) signoff/psc_tile_mgr --verdict '^SIGNOFF PASS' $(call NEEDS,psc_tile_mgr) -- \
	  signoff run signoff/psc_tile_mgr.toml -j 4 --out $(call FULL_OUT,psc_tile_mgr) $(SIGNOFF_FLAGS) & \
	( $(STEP) floorplan/psc_slice $(call NEEDS,psc_slice) -- $(FLOW_MAKE) check_floorplan LEVEL=psc_slice; \
	  $(STEP) floorplan/psc_tile_mgr $(call NEEDS,psc_tile_mgr) -- $(FLOW_MAKE) check_floorplan LEVEL=psc_tile_mgr; \
	  $(STEP) xstate/rtl -- $(FLOW_MAKE) xstate CHECK_DIR=$(FULL_DIR)/rtl; \
	  $(STEP) xstate/selftest -- $(FLOW_MAKE) xstate-selftest CHECK_DIR=$(FULL_DIR)/selftest; \
	  $(STEP) scan_shift/psc_slice $(call NEEDS,psc_slice) -- \
	    $(FLOW_MAKE) scan-shift LEVEL=psc_slice CHECK_STAGE=6_final CHECK_DIR=$(FULL_DIR)/final; \
	  $(STEP) scan_shift/psc_tile_mgr $(call NEEDS,psc_tile_mgr) -- \
	    $(FLOW_MAKE) scan-shift LEVEL=psc_tile_mgr CHECK_STAGE=6_final CHECK_DIR=$(FULL_DIR)/final; \
	  $(STEP) scan_shift/selftest $(call NEEDS,psc_slice) -- \
	    $(FLOW_MAKE) scan-selftest LEVEL=psc_slice CHECK_STAGE=6_final CHECK_DIR=$(FULL_DIR)/selftest; \
	  $(STEP) slvt_share/selftest $(call NEEDS,psc_slice) -- $(FLOW_MAKE) slvt-selftest SELFTEST_DIR=$(FULL_DIR)/selftest; \
	  $(STEP) abstract/selftest $(call NEEDS,psc_slice) -- \
	    $(FLOW_MAKE) abstract-selftest LEVEL=psc_slice ABSTRACT_SELFTEST_DIR=$(FULL_DIR)/selftest/abstract ) & \
	wait

# Sign off the top, and beside it the checks that read every level's final
# database: the four-state and scan checks, then the flat timing and its
# record. The derate step's self-test (above) refuses a model that does
# not follow from the slacks.
	$(STEP) signoff/psc_top --verdict '^SIGNOFF PASS' $(call NEEDS,psc_top) -- \
	  signoff run signoff/psc_top.toml -j 8 --out $(call FULL_OUT,psc_top) $(SIGNOFF_FLAGS) & \
	( $(STEP) floorplan/psc_top $(call NEEDS,psc_top) -- $(FLOW_MAKE) check_floorplan LEVEL=psc_top; \
	  $(STEP) xstate/final $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) xstate CHECK_DIR=$(FULL_DIR)/final \
	    XSTATE_NETLISTS="$(foreach level,$(ALL_LEVELS),build/$(level)/6_final.v)"; \
	  $(STEP) slvt_share $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) slvt-share CHECK_STAGE=6_final; \
	  $(STEP) scan_shift/psc_top $(call NEEDS,$(ALL_LEVELS)) -- \
	    $(FLOW_MAKE) scan-shift LEVEL=psc_top CHECK_STAGE=6_final CHECK_DIR=$(FULL_DIR)/final ) & \
	( $(STEP) flat_timing $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) flat-timing FLAT_STAGE=$(SIGNOFF_FLAT_STAGE); \
	  $(STEP) flat_timing/selftest $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) flat-selftest; \
	  $(STEP) port_slack $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) port-slack FLAT_STAGE=$(SIGNOFF_FLAT_STAGE) ) & \
	wait

# IR drop of both levels together, from the sign-off runs above
	$(STEP) ir_share $(call NEEDS,$(ALL_LEVELS)) -- $(FLOW_MAKE) ir-share IR_TOP_REPORT=$(call FULL_REPORT,psc_top) \
	  IR_SLICE_REPORT=$(call FULL_REPORT,psc_slice) IR_MANAGER_REPORT=$(call FULL_REPORT,psc_tile_mgr)

	set -o pipefail; bash scripts/signoff_steps.sh summary $(FULL_DIR) $(SIGNOFF_STEPS) | tee $(FULL_DIR)/summary.txt

# Table of the last full run's steps
signoff-summary:
	bash scripts/signoff_steps.sh summary $(FULL_DIR) $(SIGNOFF_STEPS)

# Run the SLVT count on copies of a netlist with every cell made RVT, which
# must pass, and every cell made SLVT, and on a missing design, both of which must fail
SLVT_SELFTEST_NETLIST ?= $(PROJECT_DIR)/build/psc_slice/6_final.v
SLVT_FAULT = $(SELFTEST_DIR)/slvt

slvt-selftest:
	rm -rf $(SLVT_FAULT)
	mkdir -p $(SLVT_FAULT)
	sed -E 's/_ASAP7_75t_(SL|L)\b/_ASAP7_75t_R/g' $(SLVT_SELFTEST_NETLIST) > $(SLVT_FAULT)/all_rvt.v
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(SLVT_SELFTEST_NETLIST) > $(SLVT_FAULT)/all_slvt.v
	python3 scripts/slvt_share.py $(SLVT_FAULT)/all_rvt.v
	set -o pipefail; ! python3 scripts/slvt_share.py $(SLVT_FAULT)/all_slvt.v | tee $(SLVT_FAULT)/all_slvt.log
	grep -q "100.0  over the limit" $(SLVT_FAULT)/all_slvt.log
	grep -q "^SLVT FAIL" $(SLVT_FAULT)/all_slvt.log
	set -o pipefail; ! python3 scripts/slvt_share.py $(SLVT_FAULT)/missing.odb | tee $(SLVT_FAULT)/missing.log
	grep -q "^SLVT FAIL: a design could not be read" $(SLVT_FAULT)/missing.log
	@echo "slvt-selftest: the count passed at 0% SLVT and failed at 100% and on a missing design, as it must"

# Run the IR sum on copies of one partition's report standing in for every
# level, with each partition at 1.0% per rail: the top at 1.4% must pass,
# and the top at 1.6%, without its VSS figure, or cut short must fail
IR_SELFTEST_REPORT ?= $(call FULL_REPORT,psc_slice)
IR_FAULT = $(SELFTEST_DIR)/ir
IR_SET_DROP = jq --arg drop $(1) '(.checks.ir.items[] | select(.name | startswith("drop/")) | .text) |= sub("^[0-9.]+"; $$drop)'
IR_SUM = python3 scripts/ir_share.py --partition psc_slice=$(IR_FAULT)/partition.json \
  --partition psc_tile_mgr=$(IR_FAULT)/partition.json --top $(IR_FAULT)/$(1).json

ir-selftest:
	rm -rf $(IR_FAULT)
	mkdir -p $(IR_FAULT)
	$(call IR_SET_DROP,1.0) $(IR_SELFTEST_REPORT) > $(IR_FAULT)/partition.json
	$(call IR_SET_DROP,1.4) $(IR_SELFTEST_REPORT) > $(IR_FAULT)/top_within.json
	$(call IR_SET_DROP,1.6) $(IR_SELFTEST_REPORT) > $(IR_FAULT)/top_over.json
	jq 'del(.checks.ir.items[] | select(.name == "drop/VSS"))' $(IR_FAULT)/top_within.json > $(IR_FAULT)/top_no_vss.json
	head -c 2000 $(IR_FAULT)/top_within.json > $(IR_FAULT)/top_cut.json
	$(call IR_SUM,top_within)
	set -o pipefail; for fault in top_over top_no_vss top_cut; do \
	  ! $(call IR_SUM,$$fault) 2>&1 | tee $(IR_FAULT)/$$fault.log || exit 1; \
	  grep -q "^IR FAIL" $(IR_FAULT)/$$fault.log || exit 1; \
	done
	grep -Eq "2\.600 +2\.50  over" $(IR_FAULT)/top_over.log
	grep -Eq "VSS +missing at the top" $(IR_FAULT)/top_no_vss.log
	grep -q "can't be read" $(IR_FAULT)/top_cut.log
	@echo "ir-selftest: the sum passed at 2.4% and failed at 2.6%, on a missing rail and on a cut report, as it must"
