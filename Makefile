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
SIGNOFF_THREADS = 10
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

VIEW_DIR ?= build/views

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
# make signoff builds the flow to the GDS, runs the final ECO stage on it and then runs every check on the ECO's
# build. signoff-checks runs the same checks on an existing build.
# The ECO stage runs up to three passes, each into a folder of its own and each from the routed build of the pass
# before. A pass repairs what it reads short of ECO_MISS_MARGIN on the flow's extraction of that build, and a pass
# that reads nothing copies the build unchanged. One pass left misses on build c1 (sign-off run s9) that new nets
# of its own caused: a repeater whose routed net broke the slew limit, and setup -1.3 ps behind it. A second pass
# repaired those (run s10t) and left setup -3.0 ps at one input.
ECO_PASSES = $(WORK_HOME)/eco $(WORK_HOME)/eco2 $(WORK_HOME)/eco3

signoff: finish
	$(MAKE) --no-print-directory eco-final ECO_FROM=$(WORK_HOME) ECO_WORK=$(word 1,$(ECO_PASSES))
	$(MAKE) --no-print-directory eco-final ECO_FROM=$(word 1,$(ECO_PASSES)) ECO_WORK=$(word 2,$(ECO_PASSES))
	$(MAKE) --no-print-directory eco-final ECO_FROM=$(word 2,$(ECO_PASSES)) ECO_WORK=$(word 3,$(ECO_PASSES))
	$(MAKE) --no-print-directory signoff-checks WORK_HOME=$(lastword $(ECO_PASSES))

# Run the sign-off command
# Its verdict is the last line of its output. SIGNOFF OPEN means that every miss is listed in signoff/pending.
signoff-full:
	mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(SIGNOFF_CONFIG) -D work=$(WORK_HOME) --out $(SIGNOFF_OUT) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) 2>&1 \
	  | tee $(SIGNOFF_LOG)
	grep "^SIGNOFF " $(SIGNOFF_LOG) | tail -n 1 | grep -Eq "^SIGNOFF (PASS|OPEN)"

# Run every check after the flow
# Each check runs whatever the others give, and make keeps going within a check, so every session of the clock
# check runs. A failed check whose name stands at the start of a row of signoff/pending is open, and any other
# failure fails the run. A check that could not run (its tool stopped, or an input or a rule was missing) fails
# even when it is listed.
# The sign-off run goes in the background, with its output in its log only, while the checks that read only the
# build run one after another beside it. The checks that read its parasitics start once its log reports the
# parasitics step (or once it has stopped), and the read-back of the views, which compares them with its report,
# starts when it has ended. The run therefore takes SIGNOFF_THREADS of the cores and leaves the rest to the checks.
SIGNOFF_CHECKS = signoff-full views views-readback check-floorplan check-cells check-hold-buffers scan-shift-sim \
                 reset-sim check-clock check-idle-power
SIGNOFF_CHECKS_BUILD      = check-floorplan check-cells check-hold-buffers scan-shift-sim reset-sim
SIGNOFF_CHECKS_PARASITICS = views check-clock check-idle-power
SIGNOFF_CHECKS_REPORT     = views-readback

SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
SIGNOFF_VIEW_DIR   ?= $(VIEW_DIR)
SIGNOFF_CHECK_LOGS ?= $(WORK_HOME)/logs/signoff_checks

# The clock and power checks read the parasitics that the sign-off run extracted from the final layout. Idle power
# is measured at SS, the corner of the targets.
FINAL_CHECK_VARIABLES = FLOORPLAN_VARIANT=base FLOORPLAN_ODB=6_final.odb CHECK_ODB=$(FINAL_ODB) \
                        SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FINAL_CHAINS) \
                        CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) CLOCK_ROUTED=1 \
                        CLOCK_MODES='func shift' CLOCK_CORNERS='slow typical fast' \
                        CLOCK_LOG_DIR=$(WORK_HOME)/logs/clock \
                        POWER_ODB=$(FINAL_ODB) POWER_CORNER=SS POWER_SPEF=$(SIGNOFF_PARASITICS)/SS.spef POWER_WORK=$(WORK_HOME)/power \
                        RESET_NETLIST=$(FINAL_NETLIST) RESET_WORK=$(WORK_HOME)/reset_sim \
                        VIEW_DIR=$(abspath $(SIGNOFF_VIEW_DIR)) VIEW_SPEF_DIR=$(abspath $(SIGNOFF_PARASITICS)) \
                        VIEW_SIGNOFF=$(abspath $(SIGNOFF_OUT)) VIEW_WORK=$(abspath $(WORK_HOME)/views_work)

SIGNOFF_CHECKS_OTHER = $(filter-out signoff-full $(SIGNOFF_CHECKS_BUILD) $(SIGNOFF_CHECKS_PARASITICS) \
                         $(SIGNOFF_CHECKS_REPORT),$(SIGNOFF_CHECKS))

signoff-checks:
	@mkdir -p $(SIGNOFF_CHECK_LOGS); \
	run_check() { \
	  log=$(SIGNOFF_CHECK_LOGS)/$$1.log; \
	  echo "=== signoff-checks: $$1 ($$(date +%H:%M:%S))"; \
	  { $(MAKE) -k --no-print-directory $$1 $(FINAL_CHECK_VARIABLES) 2>&1; echo $$? > $$log.status; } > $$log; \
	  [ "$$2" = quiet ] || cat $$log; \
	  echo "=== signoff-checks: $$1 ended ($$(date +%H:%M:%S))"; \
	}; \
	for check in $(SIGNOFF_CHECKS); do rm -f $(SIGNOFF_CHECK_LOGS)/$$check.log.status; done; \
	signoff_pid=""; \
	for check in $(filter signoff-full,$(SIGNOFF_CHECKS)); do \
	  rm -f $(SIGNOFF_LOG); run_check signoff-full quiet & signoff_pid=$$!; \
	done; \
	for check in $(filter $(SIGNOFF_CHECKS_BUILD) $(SIGNOFF_CHECKS_OTHER),$(SIGNOFF_CHECKS)); do run_check $$check; done; \
	if [ -n "$$signoff_pid" ]; then \
	  until grep -Eq "^[A-Z/]+ +parasitics " $(SIGNOFF_LOG) 2>/dev/null || ! kill -0 $$signoff_pid 2>/dev/null; do \
	    sleep 15; \
	  done; \
	fi; \
	for check in $(filter $(SIGNOFF_CHECKS_PARASITICS),$(SIGNOFF_CHECKS)); do run_check $$check; done; \
	if [ -n "$$signoff_pid" ]; then wait $$signoff_pid; cat $(SIGNOFF_CHECK_LOGS)/signoff-full.log; fi; \
	for check in $(filter $(SIGNOFF_CHECKS_REPORT),$(SIGNOFF_CHECKS)); do run_check $$check; done; \
	failed=""; open=""; summary=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  log=$(SIGNOFF_CHECK_LOGS)/$$check.log; \
	  if [ ! -f $$log.status ]; then \
	    result="FAIL, could not run"; failed="$$failed $$check"; \
	  elif [ "$$(cat $$log.status)" = 0 ]; then \
	    result=PASS; \
	    if grep -q "^$$check[[:space:]]" signoff/pending; then \
	      result="PASS, and its row in signoff/pending can go"; \
	    fi; \
	  elif grep -Eq "^[a-z_ -]+: FAIL cannot run|No rule to make target" $$log; then \
	    result="FAIL, could not run"; failed="$$failed $$check"; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then \
	    result="FAIL, pending"; open="$$open $$check"; \
	  else \
	    result=FAIL; failed="$$failed $$check"; \
	  fi; \
	  summary="$$summary$$check: $$result\n"; \
	done; \
	echo; printf "$$summary" | sed "s/^/signoff-checks: /"; \
	if [ -n "$$failed" ]; then echo "signoff-checks: FAIL ($$failed )"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff-checks: OPEN ($$open )"; else echo "signoff-checks: PASS"; fi

# Hand-off views
# The views are written from the final database of the build in WORK_HOME and from the parasitics that the
# sign-off run extracted from it (VIEW_SPEF_DIR). Their sessions log into VIEW_WORK, so the build is only read.
# Run make without -j here, because every session takes NUM_CORES threads and a few GB.
VIEW_WORK     ?= build/views_work
VIEW_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
VIEW_LOG_DIR   = $(VIEW_WORK)/logs/asap7/rotary_attention/base
VIEW_CORNERS   = ss tt ff
VIEW_MODES     = func shift

VIEW_ORFS = VIEW_ODB=$(abspath $(FINAL_ODB)) VIEW_DIR=$(abspath $(VIEW_DIR)) \
            $(ORFS) WORK_HOME=$(abspath $(VIEW_WORK)) run

VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rotary_attention_$(corner).spef)
VIEW_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rotary_attention_$(corner).lib)
VIEW_SDCS  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rotary_attention_$(mode)_$(corner).sdc))
VIEW_FILES = $(VIEW_DIR)/rotary_attention.gds $(VIEW_DIR)/rotary_attention.lef $(VIEW_DIR)/rotary_attention.v \
             $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(VIEW_DIR)/grade.tcl \
             $(VIEW_DIR)/rotary_attention_scan_chains.txt

.PHONY: views-readback

views: $(VIEW_FILES)
	@ls -l $(VIEW_DIR)

$(VIEW_DIR)/rotary_attention.gds: $(FINAL_GDS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

# Write the abstract and the netlist
# The verdict is read from the log as well as from the exit status, and a failed step removes what it wrote.
$(VIEW_DIR)/rotary_attention.lef $(VIEW_DIR)/rotary_attention.v &: $(FINAL_ODB)
	$(VIEW_ORFS) RUN_SCRIPT=scripts/write_abstract.tcl RUN_LOG_NAME_STEM=views_abstract \
	  && tail -n 1 $(VIEW_LOG_DIR)/views_abstract.log | grep -q "^write_abstract: PASS" \
	  || { rm -f $(VIEW_DIR)/rotary_attention.lef $(VIEW_DIR)/rotary_attention.v; exit 1; }

# Copy the sign-off parasitics
$(VIEW_DIR)/rotary_attention_ss.spef: $(VIEW_SPEF_DIR)/SS.spef
$(VIEW_DIR)/rotary_attention_tt.spef: $(VIEW_SPEF_DIR)/TT.spef
$(VIEW_DIR)/rotary_attention_ff.spef: $(VIEW_SPEF_DIR)/FF.spef

$(VIEW_SPEFS):
	mkdir -p $(VIEW_DIR)
	sed -n 2p $< | grep -q '^\*DESIGN "rotary_attention"' || { echo "views: $< is no SPEF of rotary_attention"; exit 1; }
	cp $< $@

# Write the timing model of each corner
$(VIEW_DIR)/rotary_attention_%.lib: $(VIEW_DIR)/rotary_attention_%.spef $(FINAL_ODB) constraints/views.sdc \
    constraints/func.sdc constraints/grade.tcl
	VIEW_CORNER=$* $(VIEW_ORFS) RUN_SCRIPT=scripts/write_views.tcl RUN_LOG_NAME_STEM=views_lib_$* \
	  && tail -n 1 $(VIEW_LOG_DIR)/views_lib_$*.log | grep -q "^write_views: PASS" || { rm -f $@; exit 1; }

# Write the constraints of each mode at each corner, one session each
define view_sdc
$(VIEW_DIR)/rotary_attention_$(1)_$(2).sdc: constraints/$(1).sdc constraints/grade.tcl $(FINAL_ODB) \
    $(VIEW_DIR)/rotary_attention_$(2).spef
	VIEW_MODE=$(1) VIEW_CORNER=$(2) $$(VIEW_ORFS) RUN_SCRIPT=scripts/write_view_sdc.tcl \
	  RUN_LOG_NAME_STEM=views_sdc_$(1)_$(2) \
	  && tail -n 1 $$(VIEW_LOG_DIR)/views_sdc_$(1)_$(2).log | grep -q "^write_view_sdc: PASS" || { rm -f $$@; exit 1; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_sdc,$(mode),$(corner)))))

$(VIEW_DIR)/grade.tcl: constraints/grade.tcl
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/rotary_attention_scan_chains.txt: $(FINAL_CHAINS)
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(FINAL_ODB) $(FINAL_GDS) $(FINAL_CHAINS):
	@echo "views: $@ is missing, so run make finish first"
	@exit 1

$(VIEW_SPEF_DIR)/SS.spef $(VIEW_SPEF_DIR)/TT.spef $(VIEW_SPEF_DIR)/FF.spef:
	@echo "views: $@ is missing, so run the sign-off first or name its parasitics with VIEW_SPEF_DIR"
	@exit 1

# Read the views back
# Every corner and mode is timed in its own session from the views alone, as the SoC reads them, and each timing
# model against the flat netlist. The figures are then held to those of the sign-off run in VIEW_SIGNOFF.
VIEW_SIGNOFF  ?= $(SIGNOFF_OUT)
VIEW_READBACK ?= $(VIEW_WORK)/readback
VIEW_READ     = VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_READBACK=$(abspath $(VIEW_READBACK)) \
                $(ORFS) WORK_HOME=$(abspath $(VIEW_WORK)) run RUN_SCRIPT=scripts/readback_views.tcl

views-readback: $(VIEW_FILES)
	rm -rf $(VIEW_READBACK)
	mkdir -p $(VIEW_READBACK)
	for corner in $(VIEW_CORNERS); do \
	  for session in func shift arcs model; do \
	    VIEW_CORNER=$$corner VIEW_SESSION=$$session $(VIEW_READ) RUN_LOG_NAME_STEM=readback_$${session}_$$corner; \
	    cp $(VIEW_LOG_DIR)/readback_$${session}_$$corner.log $(VIEW_READBACK)/; \
	  done; \
	done
	python3 scripts/compare_views.py $(VIEW_DIR) $(VIEW_READBACK) $(VIEW_SIGNOFF) $(FINAL_ODB) \
	  | tee $(VIEW_READBACK)/compare_views.log
	tail -n 1 $(VIEW_READBACK)/compare_views.log | grep -q "^compare_views: PASS"

# Draw the layout picture
# The cells, the macros and the clock nets above the leaves are drawn, with the M8 and M9 straps as outlines.
PICTURE_ODB ?= $(FINAL_ODB)
PICTURE     ?= build/routed.png

.PHONY: layout-picture

layout-picture:
	mkdir -p $(dir $(PICTURE))
	ODB=$(PICTURE_ODB) BOXES=$(WORK_HOME)/picture_boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(WORK_HOME)/picture_boxes.txt -rd out=$(PICTURE)

clean-flow:
	rm -rf $(WORK_HOME)

clean-views:
	rm -rf $(VIEW_DIR)
