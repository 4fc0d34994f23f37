# Rotary attention engine

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
WORK_HOME ?= build/flow

# The platform overwrites DONT_USE_CELLS from the design's config, so it is given here on make's command line.
# DFFHQx4 has no scan twin, so every flop that synthesis may pick has one.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

CI_RESULTS_DIR = $(WORK_HOME)/results/asap7/rotary_attention/ci
CI_LOG_DIR     = $(WORK_HOME)/logs/asap7/rotary_attention/ci

.PHONY: synth floorplan place ci-flow ci-checks check-floorplan check-cells clean-flow

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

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

# Check the floorplan targets on the CI database
check-floorplan:
	CI_ODB=3_3_place_gp.odb $(CI_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	grep -q "^check_floorplan: PASS" $(CI_LOG_DIR)/check_floorplan.log

# Check the SLVT share and the flops behind clock gates on a placed database
CHECK_ODB ?= $(CI_RESULTS_DIR)/3_3_place_gp.odb

check-cells:
	CHECK_ODB=$(CHECK_ODB) openroad -no_init -exit scripts/check_cells.tcl | tee $(WORK_HOME)/check_cells.log
	grep -q "^check_cells: PASS" $(WORK_HOME)/check_cells.log

clean-flow:
	rm -rf $(WORK_HOME)
