# Hand-off views and their read-back

PROJECT_DIR ?= $(abspath .)

# Final databases of every level, as make signoff leaves them, and the runs
# that made them, which must have rows in runs/runs.rst. The default names
# the runs of release 1.0 (clean-11); give the runs of any other build.
HANDOFF_FROM ?= $(PROJECT_DIR)/build
HANDOFF_RUNS ?= psc_slice=slice-clean-11 psc_tile_mgr=tm-clean-11 psc_top=top-clean-11
HANDOFF_DIR ?= $(PROJECT_DIR)/build/handoff
HANDOFF_WORK ?= $(PROJECT_DIR)/build/handoff_work
HANDOFF_JOBS ?= 2

HANDOFF_LEVELS := psc_slice psc_tile_mgr psc_top
HANDOFF_PARTITIONS := psc_slice psc_tile_mgr
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_LOGS = $(HANDOFF_WORK)/logs

# Views that are written here rather than copied
HANDOFF_TOP_VIEWS := $(HANDOFF_DIR)/lef/psc_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/psc_top_$(corner).lib)
HANDOFF_SUPPLY_NETLISTS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/verilog/$(level)_pg.v)
HANDOFF_CONSTRAINTS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))

# The top's views are written by the partitions' abstract script, on the
# partitions' handed-over views at the same corner
HANDOFF_TOP_VT := $(shell sed -n 's/^export ASAP7_USE_VT = //p' flow/psc_top/config.mk)
HANDOFF_TOP_ENV = LEVEL=psc_top BUILD_DIR=$(HANDOFF_FROM)/psc_top ABSTRACT_DB=6_final \
  ASAP7_USE_VT="$(HANDOFF_TOP_VT)" ADDITIONAL_LIBS="$(foreach level,$(HANDOFF_PARTITIONS),$(HANDOFF_DIR)/lib/$(level)_ss.lib)"
HANDOFF_OPENROAD = openroad -exit -no_init -threads 1

# Run one session into its own log, and print the log's end if it fails
HANDOFF_SESSION = $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1 && echo "handoff: $(2) done" \
  || { tail -n 20 $(HANDOFF_LOGS)/$(2).log; echo "handoff: $(2) FAILED, see $(HANDOFF_LOGS)/$(2).log"; exit 1; }

.PHONY: handoff handoff-copy handoff-write handoff-check handoff-selftest

# The databases are read as they stand and never rebuilt from here, because
# a rebuild takes hours. Each view is made again on every call.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_LOGS) $(addprefix $(HANDOFF_DIR)/,gds lef lib verilog spef sdc)
	$(MAKE) --no-print-directory handoff-copy
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-write
	cp scripts/handoff_readme.rst $(HANDOFF_DIR)/README.rst
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --from $(HANDOFF_FROM) \
	  --runs-table runs/runs.rst $(HANDOFF_RUNS)

# Copy what the flow wrote: layouts, netlists, parasitics and the
# partitions' abstracts
handoff-copy:
	@set -e; for level in $(HANDOFF_LEVELS); do \
	  source=$(HANDOFF_FROM)/$$level; \
	  cp $$source/6_final.gds $(HANDOFF_DIR)/gds/$$level.gds; \
	  cp $$source/6_final.v $(HANDOFF_DIR)/verilog/$$level.v; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$source/6_final_$$corner.spef $(HANDOFF_DIR)/spef/$${level}_$$corner.spef; \
	  done; \
	  echo "handoff: copied the layout, netlist and parasitics of $$level from $$source"; \
	done
	@set -e; for level in $(HANDOFF_PARTITIONS); do \
	  cp $(HANDOFF_FROM)/$$level/$$level.lef $(HANDOFF_DIR)/lef/; \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_FROM)/$$level/$${level}_$$corner.lib $(HANDOFF_DIR)/lib/; \
	  done; \
	  echo "handoff: copied the abstract of $$level"; \
	done

handoff-write: $(HANDOFF_TOP_VIEWS) $(HANDOFF_SUPPLY_NETLISTS) $(HANDOFF_CONSTRAINTS)

$(HANDOFF_DIR)/lef/psc_top.lef:
	@$(call HANDOFF_SESSION,env $(HANDOFF_TOP_ENV) ABSTRACT_VIEW=lef ABSTRACT_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) flow/scripts/abstract.tcl,psc_top_lef)

$(HANDOFF_DIR)/lib/psc_top_%.lib:
	@$(call HANDOFF_SESSION,env $(HANDOFF_TOP_ENV) ABSTRACT_VIEW=$* ABSTRACT_OUT=$(@D) \
	  $(HANDOFF_OPENROAD) flow/scripts/abstract.tcl,psc_top_$*_lib)

$(HANDOFF_DIR)/verilog/%_pg.v:
	@$(call HANDOFF_SESSION,env LEVEL=$* HANDOFF_DB=$(HANDOFF_FROM)/$*/6_final.odb HANDOFF_NETLIST=$@ \
	  $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl,$*_pg)

# Write each mode's constraints at each corner as plain SDC with literal
# values, from the project's constraints read on the handed-over netlist
# with that corner alone loaded, since the port budgets' reference register
# is picked at each corner. The project's files need the sign-off
# installation's Tcl for the port budgets, which a chip integrator does not
# have.
HANDOFF_SDC_SESSION = $(call HANDOFF_SESSION,env LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_SDC_WRITE=$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc HANDOFF_SCRATCH=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3) \
  sta -no_init -no_splash -exit scripts/handoff_sdc.tcl,$(1)_$(2)_$(3)_sdc)

define HANDOFF_SDC_RULE
$(HANDOFF_DIR)/sdc/$(1)_$(2)_$(3).sdc:
	@$$(call HANDOFF_SDC_SESSION,$(1),$(2),$(3))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_SDC_RULE,$(level),$(mode),$(corner))))))

# Read every view back: checksums, the top's flat timing against the flat
# runs' figures, each LEF and Liberty in openroad, each GDS in KLayout, and
# each SDC in sta against the project's constraints at its corner
HANDOFF_FLAT ?= $(FLAT_ROOT)/$(SIGNOFF_FLAT_STAGE)
HANDOFF_TOLERANCE ?= 2.0
HANDOFF_CHECK = $(PYTHON_EXE) scripts/handoff_check.py --flat $(HANDOFF_FLAT) \
  --tolerance $(HANDOFF_TOLERANCE) --jobs $(HANDOFF_JOBS)

handoff-check:
	$(HANDOFF_CHECK) --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK)/check

# Run the read-back on copies of the views with faults, every one of which
# it must fail: a slice Liberty file cut in half, the tile manager's SS SPEF
# replaced by the slice's, the slice's GDS replaced by the tile manager's,
# and two SDC files, the slice's func file at SS with its first input delay
# moved and the tile manager's shift file at FF sourcing the sign-off Tcl
# again. The
# copy links to every file that is left unchanged.
HANDOFF_FAULTS = $(HANDOFF_WORK)/selftest

handoff-selftest:
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	set -o pipefail; for fault in liberty spef gds sdc; do \
	  mkdir -p $(HANDOFF_FAULTS)/$$fault; \
	  cp -as $(abspath $(HANDOFF_DIR))/. $(HANDOFF_FAULTS)/$$fault/views; \
	done
	rm $(HANDOFF_FAULTS)/liberty/views/lib/psc_slice_ss.lib
	head -c $$(($$(stat -c %s $(HANDOFF_DIR)/lib/psc_slice_ss.lib) / 2)) $(HANDOFF_DIR)/lib/psc_slice_ss.lib \
	  > $(HANDOFF_FAULTS)/liberty/views/lib/psc_slice_ss.lib
	ln -sf $(abspath $(HANDOFF_DIR))/spef/psc_slice_ss.spef $(HANDOFF_FAULTS)/spef/views/spef/psc_tile_mgr_ss.spef
	ln -sf $(abspath $(HANDOFF_DIR))/gds/psc_tile_mgr.gds $(HANDOFF_FAULTS)/gds/views/gds/psc_slice.gds
	rm $(HANDOFF_FAULTS)/sdc/views/sdc/psc_slice_func_ss.sdc $(HANDOFF_FAULTS)/sdc/views/sdc/psc_tile_mgr_shift_ff.sdc
	sed '0,/^set_input_delay /s/^set_input_delay [-0-9.]*/set_input_delay 999.0000/' $(HANDOFF_DIR)/sdc/psc_slice_func_ss.sdc \
	  > $(HANDOFF_FAULTS)/sdc/views/sdc/psc_slice_func_ss.sdc
	! cmp -s $(HANDOFF_DIR)/sdc/psc_slice_func_ss.sdc $(HANDOFF_FAULTS)/sdc/views/sdc/psc_slice_func_ss.sdc
	{ head -n 1 $(HANDOFF_DIR)/sdc/psc_tile_mgr_shift_ff.sdc; echo "source /opt/signoff/sdc.tcl"; \
	  tail -n +2 $(HANDOFF_DIR)/sdc/psc_tile_mgr_shift_ff.sdc; } > $(HANDOFF_FAULTS)/sdc/views/sdc/psc_tile_mgr_shift_ff.sdc
	set -o pipefail; ! $(HANDOFF_CHECK) --dir $(HANDOFF_FAULTS)/liberty/views --work $(HANDOFF_FAULTS)/liberty \
	  --parts manifest,views 2>&1 | tee $(HANDOFF_FAULTS)/liberty.log
	grep -q "^FAIL manifest: lib/psc_slice_ss.lib" $(HANDOFF_FAULTS)/liberty.log
	grep -q "^FAIL views partitions_ss" $(HANDOFF_FAULTS)/liberty.log
	set -o pipefail; ! $(HANDOFF_CHECK) --dir $(HANDOFF_FAULTS)/spef/views --work $(HANDOFF_FAULTS)/spef \
	  --parts timing --timing-corners ss 2>&1 | tee $(HANDOFF_FAULTS)/spef.log
	grep -Eq "^FAIL timing ss: [0-9]+ drivers without parasitics" $(HANDOFF_FAULTS)/spef.log
	grep -Eq "^FAIL timing ss: (setup|hold) WNS" $(HANDOFF_FAULTS)/spef.log
	set -o pipefail; ! $(HANDOFF_CHECK) --dir $(HANDOFF_FAULTS)/gds/views --work $(HANDOFF_FAULTS)/gds \
	  --parts gds 2>&1 | tee $(HANDOFF_FAULTS)/gds.log
	grep -q "^FAIL gds psc_slice: top cell psc_tile_mgr" $(HANDOFF_FAULTS)/gds.log
	set -o pipefail; ! $(HANDOFF_CHECK) --dir $(HANDOFF_FAULTS)/sdc/views --work $(HANDOFF_FAULTS)/sdc \
	  --parts sdc --sdc-levels psc_slice,psc_tile_mgr 2>&1 | tee $(HANDOFF_FAULTS)/sdc.log
	grep -q "^FAIL sdc psc_slice_func_ss: 1 port delays differ: input delay of " $(HANDOFF_FAULTS)/sdc.log
	grep -q "^FAIL sdc psc_tile_mgr_shift_ff: line 2: source is not an SDC command" $(HANDOFF_FAULTS)/sdc.log
	@echo "handoff-selftest: the read-back failed on the cut Liberty, the wrong SPEF, the wrong GDS and both faulty SDC files, as it must"
