# Rotary attention engine

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME ?= build/flow

# Threads
# Every stage of the flow runs on 14 of the machine's 15 cores, and so does the sign-off run. The count is part of
# the recipe, since the parallel steps need not give the same result on another count, so it is set here and not
# taken from the environment. Detailed routing on 14 threads peaked at 36.9 to 40.3 GB of the 48 GB (run r2 and
# the attempts of the last ECO round), which leaves room for one build at a time. The own checks run on the counts
# that they were measured with.
NUM_CORES       = 14
SIGNOFF_THREADS = 14
CLOCK_THREADS   = 1
POWER_THREADS   = 4

# The platform overwrites DONT_USE_CELLS from the design's config, so it is given here on make's command line.
# DFFHQx4 has no scan twin, so every flop that synthesis may pick has one.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

CI_RESULTS_DIR = $(WORK_HOME)/results/asap7/rotary_attention/ci
CI_LOG_DIR     = $(WORK_HOME)/logs/asap7/rotary_attention/ci

# The sign-off configuration reads the final files of the work folder that it is given (-D work=...), so make
# signoff-checks WORK_HOME=FOLDER judges another build.
FINAL_RESULTS_DIR = $(WORK_HOME)/results/asap7/rotary_attention/base
FINAL_LOG_DIR     = $(WORK_HOME)/logs/asap7/rotary_attention/base
FINAL_ODB         = $(FINAL_RESULTS_DIR)/6_final.odb
FINAL_NETLIST     = $(FINAL_RESULTS_DIR)/6_final.v
FINAL_GDS         = $(FINAL_RESULTS_DIR)/6_final.gds
FINAL_CHAINS      = $(FINAL_RESULTS_DIR)/scan_chains.txt

SIGNOFF_CONFIG = signoff/rotary_attention.toml
SIGNOFF_OUT    = build/signoff/full
SIGNOFF_LOG    = build/signoff/full.log

VIEW_DIR = build/views

.PHONY: synth floorplan place cts route finish signoff signoff-checks signoff-full views \
        ci-flow ci-checks check-floorplan check-cells scan-shift-sim clean-flow clean-views

# Flow stages
synth floorplan place cts route finish:
	$(ORFS) $@

# CI flow through global placement
# CI builds its own flow variant with plain global placement. The timing-driven passes double the time of global
# placement (6 against 3 minutes at 95,000 cells) and change nothing that the CI checks look at.
CI_ORFS = $(ORFS) FLOW_VARIANT=ci GPL_TIMING_DRIVEN=0

ci-flow:
	$(CI_ORFS) $(CI_RESULTS_DIR)/3_3_place_gp.odb
	$(MAKE) --no-print-directory ci-checks

# Run the placed-design checks in each mode
# ORFS pipes its run target through tee, so the verdict is read from the log.
ci-checks:
	for mode in func shift; do \
	  CI_MODE=$$mode CI_ODB=3_3_place_gp.odb $(CI_ORFS) run RUN_SCRIPT=flow/scripts/ci_checks.tcl \
	    RUN_LOG_NAME_STEM=ci_checks_$$mode || exit 1; \
	  grep -q "^ci_checks: PASS" $(CI_LOG_DIR)/ci_checks_$$mode.log || exit 1; \
	done

# Check the floorplan targets
# CI checks its placed database. Sign-off points the check at the final database of the base variant.
FLOORPLAN_VARIANT ?= ci
FLOORPLAN_ODB     ?= 3_3_place_gp.odb

check-floorplan:
	CI_ODB=$(FLOORPLAN_ODB) $(ORFS) FLOW_VARIANT=$(FLOORPLAN_VARIANT) run RUN_SCRIPT=scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan
	grep -q "^check_floorplan: PASS" $(WORK_HOME)/logs/asap7/rotary_attention/$(FLOORPLAN_VARIANT)/check_floorplan.log

# Check the SLVT share and the flops behind clock gates
# CI checks its placed database, and sign-off the final one.
CHECK_ODB ?= $(CI_RESULTS_DIR)/3_3_place_gp.odb

check-cells:
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -threads 1 -exit scripts/check_cells.tcl | tee $(WORK_HOME)/check_cells.log
	grep -q "^check_cells: PASS" $(WORK_HOME)/check_cells.log

# Shift a pattern through every scan chain of the final netlist
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS  ?= $(FINAL_CHAINS)

scan-shift-sim:
	python3 scripts/scan_shift_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) | tee $(WORK_HOME)/scan_shift_sim.log
	grep -q "^scan_shift_sim: PASS" $(WORK_HOME)/scan_shift_sim.log

# Clock, hold buffer, idle power and reset checks
include $(wildcard mk/*.mk)

# Sign-off
# make signoff builds the flow to the GDS, runs the final ECO on it and then runs every check on the ECO's build.
# signoff-checks runs the same checks on an existing build.
signoff: finish
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory signoff-checks WORK_HOME=$(ECO_WORK)

# Run the sign-off command
# Its verdict is the last line of its output. SIGNOFF OPEN means that every miss is listed in signoff/pending.
signoff-full:
	mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(SIGNOFF_CONFIG) -D work=$(WORK_HOME) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) 2>&1 \
	  | tee $(SIGNOFF_LOG)
	grep "^SIGNOFF " $(SIGNOFF_LOG) | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN)"

# Run every check after the flow
# Each check runs whatever the others give. A failed check whose name stands at the start of a row of
# signoff/pending is open, and any other failure fails the run.
SIGNOFF_CHECKS = signoff-full check-floorplan check-cells scan-shift-sim \
                 check-clock check-hold-buffers check-idle-power reset-sim

# The clock checks read the parasitics that the sign-off run extracted from the final layout.
FINAL_CHECK_VARIABLES = FLOORPLAN_VARIANT=base FLOORPLAN_ODB=6_final.odb CHECK_ODB=$(FINAL_ODB) \
                        SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) CLOCK_ODB=$(FINAL_ODB) \
                        CLOCK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/FF.spef \
                        POWER_ODB=$(FINAL_ODB)

signoff-checks:
	@failed=""; open=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "=== signoff-checks: $$check ($$(date +%H:%M:%S))"; \
	  if $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARIABLES); then \
	    result=PASS; \
	    if grep -q "^$$check[[:space:]]" signoff/pending; then \
	      result="PASS, and its row in signoff/pending can go"; \
	    fi; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then \
	    result="FAIL, pending"; open="$$open $$check"; \
	  else \
	    result=FAIL; failed="$$failed $$check"; \
	  fi; \
	  echo "=== signoff-checks: $$check $$result"; \
	  summary="$$summary$$check: $$result\n"; \
	done; \
	echo; printf "$$summary" | sed "s/^/signoff-checks: /"; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL ($$failed )"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-checks: OPEN ($$open )"; else echo "signoff-checks: PASS"; fi

# Hand-off views
# Each timing view is written in a session with only its corner loaded, from constraints without a driving cell.
# The constraints of each mode are written from a session with both corners, in which the port budgets find the
# register nearest the mean clock arrival at every corner.
VIEW_ORFS = VIEW_ODB=$(abspath $(FINAL_ODB)) VIEW_DIR=$(abspath $(VIEW_DIR)) $(ORFS) run

VIEW_FILES = rotary_attention.gds rotary_attention.lef rotary_attention.v \
             rotary_attention_slow.lib rotary_attention_fast.lib rotary_attention_slow.spef rotary_attention_fast.spef \
             rotary_attention_func.sdc rotary_attention_shift.sdc grade.tcl rotary_attention_scan_chains.txt

views: $(addprefix $(VIEW_DIR)/,$(VIEW_FILES))
	@ls -l $(VIEW_DIR)

$(VIEW_DIR)/rotary_attention.gds: $(FINAL_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/rotary_attention.lef $(VIEW_DIR)/rotary_attention.v &: $(FINAL_ODB)
	$(VIEW_ORFS) RUN_SCRIPT=scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	grep -q "^write_abstract: PASS" $(FINAL_LOG_DIR)/views_abstract.log

$(VIEW_DIR)/rotary_attention_%.lib $(VIEW_DIR)/rotary_attention_%.spef &: $(FINAL_ODB) constraints/views.sdc \
    constraints/func.sdc constraints/grade.tcl
	VIEW_CORNER=$* $(VIEW_ORFS) RUN_SCRIPT=scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$*
	grep -q "^write_views: PASS" $(FINAL_LOG_DIR)/views_$*.log

$(VIEW_DIR)/rotary_attention_%.sdc: $(FINAL_ODB) constraints/%.sdc constraints/grade.tcl \
    $(VIEW_DIR)/rotary_attention_slow.spef $(VIEW_DIR)/rotary_attention_fast.spef
	VIEW_MODE=$* $(VIEW_ORFS) RUN_SCRIPT=scripts/write_view_sdc.tcl RUN_LOG_NAME_STEM=views_$*
	grep -q "^write_view_sdc: PASS" $(FINAL_LOG_DIR)/views_$*.log

$(VIEW_DIR)/grade.tcl: constraints/grade.tcl
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/rotary_attention_scan_chains.txt: $(FINAL_CHAINS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(FINAL_ODB) $(FINAL_GDS) $(FINAL_CHAINS):
	@echo "views: $@ is missing, so run make finish first"
	@exit 1

clean-flow:
	rm -rf $(WORK_HOME)

clean-views:
	rm -rf $(VIEW_DIR)
