# Project checks: four-state reset, scan shift, SLVT share, merge bench

PROJECT_DIR ?= $(abspath .)
LEVEL ?= psc_slice
CHECK_DIR := $(PROJECT_DIR)/build/checks
CHECK_STAGE ?= place
PARTITIONS := psc_slice psc_tile_mgr

# The top's chains run through the partitions, so its check reads their databases too
CHECK_LEVELS = $(if $(filter psc_top,$(LEVEL)),psc_top $(PARTITIONS),$(LEVEL))
# CHECK_BUILD names another set of builds, such as release 1.1's views
CHECK_BUILD ?= $(PROJECT_DIR)/build
CHECK_DBS = $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).odb)
SCAN_REPORT = $(if $(filter psc_top,$(LEVEL)),,--report $(CHECK_BUILD)/$(LEVEL)/reports/scan_chains.txt)
SCAN_FAULT_CHAIN = $(if $(filter psc_top,$(LEVEL)),20,1)
SLVT_DBS ?= $(foreach level,psc_top $(PARTITIONS),$(CHECK_BUILD)/$(level)/$(CHECK_STAGE).odb)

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

# Merge unit bench on the RTL in MERGE_RTL, over three seeds, with the
# groups back to back in one of them, and again on a copy at three lanes
MERGE_RTL ?= rtl
MERGE_WORK ?= $(CHECK_DIR)/merge
MERGE_RUNS := seed=1,idle=20 seed=2,idle=0 seed=3,idle=50

.PHONY: merge-bench merge-selftest
merge-bench:
	rm -rf $(MERGE_WORK)
	for lanes in 2 3; do \
	  mkdir -p $(MERGE_WORK)/lanes$$lanes/rtl; \
	  cp $(MERGE_RTL)/psc_pkg.sv $(MERGE_RTL)/psc_clock_gate.sv $(MERGE_RTL)/psc_merge.sv $(MERGE_WORK)/lanes$$lanes/rtl/; \
	  sed -i "s/localparam int LANES = [0-9]*;/localparam int LANES = $$lanes;/" $(MERGE_WORK)/lanes$$lanes/rtl/psc_pkg.sv; \
	  grep -q "localparam int LANES = $$lanes;" $(MERGE_WORK)/lanes$$lanes/rtl/psc_pkg.sv || exit 1; \
	  echo "merge bench: building at LANES = $$lanes"; \
	  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module psc_merge_tb -j 2 \
	    --Mdir $(MERGE_WORK)/lanes$$lanes/obj -o psc_merge_tb \
	    $(addprefix $(MERGE_WORK)/lanes$$lanes/rtl/,psc_pkg.sv psc_clock_gate.sv psc_merge.sv) \
	    sim/asap7_icg.sv tb/psc_merge_tb.sv > $(MERGE_WORK)/lanes$$lanes/build.log 2>&1 \
	    || { cat $(MERGE_WORK)/lanes$$lanes/build.log; exit 1; }; \
	  for run in $(MERGE_RUNS); do \
	    args=$$(echo $$run | sed 's/\([a-z]*\)=\([0-9]*\)/+\1=\2/g; s/,/ /g'); \
	    log=$(MERGE_WORK)/lanes$$lanes/$$run.log; \
	    echo "merge bench: LANES = $$lanes, $$args"; \
	    $(MERGE_WORK)/lanes$$lanes/obj/psc_merge_tb $$args > $$log 2>&1; \
	    grep "^bench:\|BENCH" $$log; \
	    grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || exit 1; \
	  done; \
	done
	@echo "merge-bench: every run passed"

# Run the bench on a copy of the merge whose held words keep the old read
# instead of the merged result, which it must fail
merge-selftest:
	rm -rf $(CHECK_DIR)/merge_fault
	mkdir -p $(CHECK_DIR)/merge_fault/rtl
	cp rtl/psc_pkg.sv rtl/psc_clock_gate.sv rtl/psc_merge.sv $(CHECK_DIR)/merge_fault/rtl/
	sed -i "s/queue\[entry\] <= entry == 0 ? merged\[7:0\] : merged\[15:8\];/queue[entry] <= queue[entry];/" \
	  $(CHECK_DIR)/merge_fault/rtl/psc_merge.sv
	! cmp -s rtl/psc_merge.sv $(CHECK_DIR)/merge_fault/rtl/psc_merge.sv
	set -o pipefail; ! $(MAKE) --no-print-directory merge-bench MERGE_RTL=$(CHECK_DIR)/merge_fault/rtl \
	  MERGE_WORK=$(CHECK_DIR)/merge_fault/run 2>&1 | tee $(CHECK_DIR)/merge_fault/check.log
	grep -q "^BENCH FAIL" $(CHECK_DIR)/merge_fault/check.log
	@echo "merge-selftest: the bench failed on the copy without forwarding, as it must"

# The swap stage's list of pins over the slew limit, on a two-buffer netlist
# at a tight and a loose limit (scripts/slew_parse_check.tcl)
SWAP_SCRIPT ?= flow/scripts/eco_swap.tcl

# Run a check script on the swap stage (1: environment, 2: script, 3: log
# name), which must print CHECK PASS
define swap_stage_check
	mkdir -p $(CHECK_DIR)
	set -o pipefail; SWAP_SCRIPT=$(SWAP_SCRIPT) $(1) \
	  openroad -exit -no_init -threads 1 $(2) 2>&1 | tee $(CHECK_DIR)/$(3).log
	grep -q "^CHECK PASS" $(CHECK_DIR)/$(3).log
endef

.PHONY: slew-parse slew-parse-selftest
slew-parse:
	$(call swap_stage_check,SLEW_NETLIST=tests/cases/slew_chain.v,scripts/slew_parse_check.tcl,slew_parse)

# Run it on a copy of the swap stage whose pattern looks for another report
# word, which it must fail
slew-parse-selftest:
	rm -rf $(CHECK_DIR)/slew_fault
	mkdir -p $(CHECK_DIR)/slew_fault
	sed "s/VIOLATED/VIOLATION/" flow/scripts/eco_swap.tcl > $(CHECK_DIR)/slew_fault/eco_swap.tcl
	! cmp -s flow/scripts/eco_swap.tcl $(CHECK_DIR)/slew_fault/eco_swap.tcl
	set -o pipefail; ! SWAP_SCRIPT=$(CHECK_DIR)/slew_fault/eco_swap.tcl SLEW_NETLIST=tests/cases/slew_chain.v \
	  openroad -exit -no_init -threads 1 scripts/slew_parse_check.tcl 2>&1 | tee $(CHECK_DIR)/slew_fault/check.log
	grep -q "^CHECK FAIL" $(CHECK_DIR)/slew_fault/check.log
	grep -q "is over the 20 ps limit and not listed" $(CHECK_DIR)/slew_fault/check.log
	@echo "slew-parse-selftest: the check failed on the copy that lists no pin, as it must"

# The swap stage's two loops on a made-up case (scripts/swap_check.tcl): the
# setup loop must reach the margin over every path group, with a port as the
# worst endpoint and the rst_n bound's group listed first, and the slew loop
# must find the driver of an output port over the limit
.PHONY: swap-check swap-check-selftest
swap-check:
	$(call swap_stage_check,SWAP_NETLIST=tests/cases/swap_paths.v,scripts/swap_check.tcl,swap_check)

# Run it on three wrong copies of the stage, each of which it must fail: the
# worst path taken from the first path group, the port over the slew limit
# looked up as a pin, and the port endpoint looked up as a pin
swap-check-selftest:
	SWAP_NETLIST=tests/cases/swap_paths.v bash scripts/fault_copies.sh $(CHECK_DIR)/swap_fault \
	  flow/scripts/eco_swap.tcl SWAP_SCRIPT scripts/swap_check.tcl -- \
	  sort 's/ -group_path_count 1 -sort_by_slack\]/ -group_path_count 1]/' 'rst_n path was swapped' \
	  port 's/set pin \[pin_or_port \$$name\]/set pin [get_pins $$name]/' 'the slew loop stopped with an error' \
	  endpoint 's/\[pin_or_port \$$endpoint\] slack_max/[get_pins $$endpoint] slack_max/g' 'the setup loop stopped with an error'
	@echo "swap-check-selftest: the check failed on each of the three wrong copies of the stage, as it must"

# The ECO route's retry after the router stops on a pin without an access
# point (DRT-1231), with stand-ins for the routers, on the two pins of
# top-clean-9's stop (scripts/eco_retry_check.tcl)
ECO_SCRIPT ?= flow/scripts/eco.tcl
RETRY_ENV = RETRY_NETLIST=tests/cases/eco_retry.v RETRY_LOG=tests/cases/drt1231.log
.PHONY: eco-retry-check eco-retry-check-selftest
eco-retry-check:
	mkdir -p $(CHECK_DIR)
	set -o pipefail; ECO_SCRIPT=$(ECO_SCRIPT) $(RETRY_ENV) \
	  openroad -exit -no_init -threads 1 scripts/eco_retry_check.tcl 2>&1 | tee $(CHECK_DIR)/eco_retry.log
	grep -q "^CHECK PASS" $(CHECK_DIR)/eco_retry.log

# Run it on three wrong copies of the stage: the router's line not matched,
# no second route of the round, and no stop when the line adds no net
eco-retry-check-selftest:
	$(RETRY_ENV) bash scripts/fault_copies.sh $(CHECK_DIR)/retry_fault \
	  flow/scripts/eco.tcl ECO_SCRIPT scripts/eco_retry_check.tcl -- \
	  pattern 's/does not have access point} \$$log/has no access point} $$log/' 'the round ended with an error on the DRT-1231 stop' \
	  once 's/return \[route_round \$$nets \$$round \$$passes\]/return $$nets/' 'the retry did not route' \
	  endless 's/if {!\[llength \$$added\]} {/if {0} {/' 'the same stop on nets already routed'
	@echo "eco-retry-check-selftest: the check failed on each of the three wrong copies of the stage, as it must"
