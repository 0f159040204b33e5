# Flat timing across both levels, and the IR drop of both levels per rail

PROJECT_DIR ?= $(abspath .)
STA ?= sta

# Each mode and corner is timed in a session of its own. FLAT_STAGE names the
# port budgets that the netlists were built with (before or after the rebudget).
FLAT_ROOT ?= $(PROJECT_DIR)/build/flat
FLAT_STAGE ?= before
FLAT_DIR = $(FLAT_ROOT)/$(FLAT_STAGE)
FLAT_RUNS := func_ss func_ff shift_ss shift_ff
FLAT_SETTINGS := $(foreach name,FLAT_NETLIST FLAT_SPEF FLAT_PARASITICS FLAT_CLOCKS,$(if $($(name)),$(name)='$($(name))'))

.PHONY: flat-timing port-slack port-budget ir-share $(addprefix flat-,$(FLAT_RUNS))

# Time every run, keep going past a failed one so that the record is written,
# then fail unless every run passed
flat-timing: $(addprefix flat-,$(FLAT_RUNS))
	$(PORT_SLACK)
	@failed=0; for run in $(FLAT_RUNS); do \
	  verdict=$$(tail -n 1 $(FLAT_DIR)/$$run/summary.rpt 2>/dev/null || echo "FLAT FAIL: no summary, the run stopped"); \
	  echo "$$run: $$verdict"; \
	  case "$$verdict" in "FLAT PASS") ;; *) failed=1 ;; esac; \
	done; exit $$failed

$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	rm -rf $(FLAT_DIR)/$*
	mkdir -p $(FLAT_DIR)
	-FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_OUT=$(FLAT_DIR) $(FLAT_SETTINGS) $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  2>&1 | tee $(FLAT_DIR)/$*.log

# Time func at ss with the tile manager's SPEF cut to its header, which must
# fail on the drivers left without parasitics. The other levels' files are
# linked in unchanged.
FLAT_SELFTEST_DIR ?= $(FLAT_ROOT)/selftest
FLAT_SPEF_SOURCE = $(or $(FLAT_SPEF),$(PROJECT_DIR)/build/{level}/6_final_{corner}.spef)
FLAT_SELFTEST_SPEF = $(subst {corner},ss,$(subst {level},$(1),$(FLAT_SPEF_SOURCE)))
FLAT_SELFTEST_SETTINGS := $(foreach name,FLAT_NETLIST FLAT_CLOCKS,$(if $($(name)),$(name)='$($(name))'))

.PHONY: flat-selftest
flat-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)/spef
	ln -s $(abspath $(call FLAT_SELFTEST_SPEF,psc_top)) $(FLAT_SELFTEST_DIR)/spef/psc_top_ss.spef
	ln -s $(abspath $(call FLAT_SELFTEST_SPEF,psc_slice)) $(FLAT_SELFTEST_DIR)/spef/psc_slice_ss.spef
	sed '/^\*NAME_MAP/,$$d' $(call FLAT_SELFTEST_SPEF,psc_tile_mgr) > $(FLAT_SELFTEST_DIR)/spef/psc_tile_mgr_ss.spef
	set -o pipefail; ! FLAT_MODE=func FLAT_CORNER=ss FLAT_OUT=$(FLAT_SELFTEST_DIR) \
	  FLAT_SPEF=$(FLAT_SELFTEST_DIR)/spef/{level}_{corner}.spef $(FLAT_SELFTEST_SETTINGS) \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl 2>&1 | tee $(FLAT_SELFTEST_DIR)/func_ss.log
	grep -Eq "^FLAT FAIL: .*parasitics of [0-9]+ drivers" $(FLAT_SELFTEST_DIR)/func_ss/summary.rpt
	@echo "flat-selftest: the run without the tile manager's parasitics failed on them, as it must"

# Port-group slack of every context, from the runs of FLAT_STAGE, or of
# both stages once the rebudgeted runs exist
# Each stage that has been timed in this build, before and after the rebudget
PORT_SLACK_STAGES = $(foreach stage,before after,$(if $(wildcard $(FLAT_ROOT)/$(stage)/*/ports.tsv),$(stage)=$(FLAT_ROOT)/$(stage)))
PORT_SLACK = python3 scripts/port_slack.py \
  $(or $(PORT_SLACK_STAGES),$(FLAT_STAGE)=$(FLAT_DIR)) \
  --csv $(FLAT_ROOT)/port_slack.csv --rst $(FLAT_ROOT)/port_slack.rst

port-slack:
	$(PORT_SLACK)

# Outside delay of every partition port group in each context, from the
# boundary paths of the func runs, and the budgets it gives. The allowance
# is the offset that the top's tree holds its port registers to.
PORT_ALLOWANCE ?= 30
PORT_SETUP_MARGIN ?= 20
PORT_HOLD_MARGIN ?= 10

port-budget:
	python3 scripts/port_budget.py --ss $(FLAT_DIR)/func_ss/boundary --ff $(FLAT_DIR)/func_ff/boundary \
	  --allowance $(PORT_ALLOWANCE) --setup-margin $(PORT_SETUP_MARGIN) --hold-margin $(PORT_HOLD_MARGIN) \
	  --tsv $(FLAT_DIR)/boundary.tsv

# Static IR drop: each partition's share and the top's, added per rail
IR_TOP_REPORT ?= $(PROJECT_DIR)/build/signoff/psc_top_full/report.json
IR_SLICE_REPORT ?= $(PROJECT_DIR)/build/signoff/psc_slice_full/report.json
IR_MANAGER_REPORT ?= $(PROJECT_DIR)/build/signoff/psc_tile_mgr_full/report.json

ir-share:
	python3 scripts/ir_share.py --top $(IR_TOP_REPORT) \
	  --partition psc_slice=$(IR_SLICE_REPORT) --partition psc_tile_mgr=$(IR_MANAGER_REPORT)
