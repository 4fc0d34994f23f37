# Final ECO stage

ECO_FROM  ?= $(WORK_HOME)
ECO_WORK  ?= $(WORK_HOME)/eco
ECO_TRIAL ?= 0

# Margins
# The repair takes setup to 35 ps, because rerouting its changes took 22 to 24 ps from the slack that it had reached
# in three passes on build c1 (21.3 to -1.3 ps in sign-off run s9, 20.8 to -3.0 ps in s10t, 20.9 to -1.4 ps in
# s11t), all on the path from in_valid to the stream input's header registers, and 33 ps in ECO round 1 of e5.
# The repair times a net whose cells it changed on a placement estimate, and a net of 54 loads on that path read
# about 20 ps faster so than routed. A pass repairs when setup or hold slack is under 1 ps, since sign-off read
# within 0.1 ps of this stage (c1e in s9, c1e2 in s10t) and fails below zero.
export ECO_SETUP_MARGIN = 35
export ECO_MISS_MARGIN  = 1

# A register's clock pin misses over 60 ps, the sign-off's limit at the typical corner, read at SS, which reads a
# little above TT on a leaf net. Sign-off of build m4 found 12 pins of one net over it at TT (73.2 ps worst) that
# every stage had passed against the constraints' 80 ps.
export ECO_CLOCK_PIN_SLEW = 60

ECO_FROM_RESULTS = $(ECO_FROM)/results/asap7/rotary_attention/base
ECO_FROM_REPORTS = $(ECO_FROM)/reports/asap7/rotary_attention/base
ECO_RESULTS      = $(ECO_WORK)/results/asap7/rotary_attention/base
ECO_REPORTS      = $(ECO_WORK)/reports/asap7/rotary_attention/base
ECO_LOG          = $(ECO_WORK)/logs/asap7/rotary_attention/base/6_eco_final.log
ECO_ROUTE_LOG    = $(ECO_WORK)/logs/asap7/rotary_attention/base/6_eco_route.log
ECO_ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                   FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

ECO_INPUTS  = 6_final.odb 6_final.spef 6_final.sdc 6_final.v 6_final.def 6_final.gds 6_1_fill.odb 6_1_fill.sdc \
              5_route.sdc 1_2_yosys.v scan_chains.txt
ECO_CARRIED = 5_route.sdc 1_2_yosys.v scan_chains.txt
ECO_STATE   = 6_eco_grt.odb 6_eco_route_reasons.txt
ECO_BUILT   = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.spef 6_final.sdc 6_final.v 6_final.def 6_final.gds

# The whole-design route in a new process, from the state that eco_final.tcl wrote before its router
ECO_ROUTE_RUN = ECO_SDC=$(abspath $(ECO_FROM_RESULTS)/6_final.sdc) ECO_GRT_ODB=$(abspath $(ECO_RESULTS)/6_eco_grt.odb) \
                  ECO_ROUTE_REASONS=$(abspath $(ECO_RESULTS)/6_eco_route_reasons.txt) \
                  $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route \
                && grep -q "^eco_route: PASS" $(ECO_ROUTE_LOG) || { echo "eco-final: FAIL, see $(ECO_ROUTE_LOG)"; false; }

.PHONY: eco-final eco-route

# Repair the routed build into a folder of its own
# The synthesized netlist and the scan chains go along, so that the sign-off configuration can judge ECO_WORK with
# -D work=ECO_WORK. A build with nothing to repair is copied over unchanged, and a trial (ECO_TRIAL=1) stops after
# the repair, before legalization, and writes no database.
eco-final:
	@for file in $(addprefix $(ECO_FROM_RESULTS)/,$(ECO_INPUTS)) $(ECO_FROM_REPORTS)/synth_stat.txt; do \
	  test -f $$file || { echo "eco-final: $$file is missing"; exit 1; }; done
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(dir $(ECO_LOG))
	rm -f $(addprefix $(ECO_RESULTS)/,$(ECO_BUILT) $(ECO_STATE)) $(ECO_LOG) $(ECO_ROUTE_LOG)
	cp $(ECO_FROM_REPORTS)/synth_stat.txt $(ECO_REPORTS)/
	cp $(addprefix $(ECO_FROM_RESULTS)/,$(ECO_CARRIED)) $(ECO_RESULTS)/
	ECO_ODB=$(abspath $(ECO_FROM_RESULTS)/6_final.odb) ECO_SPEF=$(abspath $(ECO_FROM_RESULTS)/6_final.spef) \
	  ECO_SDC=$(abspath $(ECO_FROM_RESULTS)/6_final.sdc) ECO_TRIAL=$(ECO_TRIAL) \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco_final.tcl RUN_LOG_NAME_STEM=6_eco_final
	@if grep -q "^eco_final: RETRY" $(ECO_LOG); then \
	  echo "eco-final: routing again in a new process"; \
	  $(ECO_ROUTE_RUN) || exit 1; \
	else \
	  grep -q "^eco_final: PASS" $(ECO_LOG) || { echo "eco-final: FAIL, see $(ECO_LOG)"; exit 1; }; \
	fi
	@if grep -q "^eco_final: PASS, database unchanged" $(ECO_LOG); then \
	  if [ "$(ECO_TRIAL)" != 1 ]; then \
	    echo "eco-final: copying the final files of $(ECO_FROM)"; \
	    cp $(addprefix $(ECO_FROM_RESULTS)/,$(ECO_BUILT)) $(ECO_RESULTS)/; \
	  fi; \
	elif [ "$(ECO_TRIAL)" != 1 ]; then \
	  $(ECO_ORFS) do-6_final.sdc do-6_report do-gds; \
	fi
	@echo "eco-final: $$(cat $(ECO_LOG) $$(ls $(ECO_ROUTE_LOG) 2>/dev/null) | grep -E '^eco_(final|route): PASS')"

# Narrow the clock pins of a routed build to a width that the kit allows
# Builds whose floorplan placed the clock pins 64 nm wide (up to commit 2e5f980) break M6.W.3 at the pins. This
# stage edits the pin shapes of ECO_WORK's 6_1_fill.odb in place and writes its final files again.
ECO_PIN_LOG = $(ECO_WORK)/logs/asap7/rotary_attention/base/6_eco_pins.log

.PHONY: eco-pins
eco-pins:
	@test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "eco-pins: $(ECO_RESULTS)/6_1_fill.odb is missing"; exit 1; }
	ECO_PIN_ODB=$(abspath $(ECO_RESULTS)/6_1_fill.odb) openroad -no_init -threads 1 -exit flow/scripts/eco_pin_width.tcl \
	  2>&1 | tee $(ECO_PIN_LOG)
	@grep -q "^eco_pin_width: PASS" $(ECO_PIN_LOG) || { echo "eco-pins: FAIL, see $(ECO_PIN_LOG)"; exit 1; }
	rm -f $(addprefix $(ECO_RESULTS)/,6_final.odb 6_final.spef 6_final.v 6_final.def 6_final.gds)
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds

# Resume a pass whose router failed, from the state that eco_final.tcl wrote before its router
# The pass's own log must name the stop (DRT-1231 or DRT-0206) that a new routing process clears: builds up to
# commit 4ba8490 ended with an error on DRT-0206 rather than RETRY, and the second pass of build m4 did.
eco-route:
	@test -f $(ECO_RESULTS)/6_eco_grt.odb || { echo "eco-route: $(ECO_RESULTS)/6_eco_grt.odb is missing"; exit 1; }
	@test -f $(ECO_LOG) || { echo "eco-route: $(ECO_LOG) is missing"; exit 1; }
	grep -oE "DRT-1231\] Pin \S+|ERROR DRT-0206" $(ECO_LOG) | sed -e 's/\] Pin / /' -e 's/^ERROR //' | sort -u \
	  > $(ECO_RESULTS)/6_eco_route_reasons.txt
	@test -s $(ECO_RESULTS)/6_eco_route_reasons.txt \
	  || { echo "eco-route: $(ECO_LOG) names no stop that a new routing process clears"; exit 1; }
	rm -f $(addprefix $(ECO_RESULTS)/,$(ECO_BUILT)) $(ECO_ROUTE_LOG)
	@$(ECO_ROUTE_RUN) || exit 1
	$(ECO_ORFS) do-6_final.sdc do-6_report do-gds
	@echo "eco-route: $$(grep -E '^eco_route: PASS' $(ECO_ROUTE_LOG))"
