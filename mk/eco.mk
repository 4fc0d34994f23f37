# ECO on a routed build
#
# make eco ECO_FROM=FOLDER mends the routed build in FOLDER (its base variant) with flow/scripts/eco.tcl, reading
# the parasitics and the slew report of the full sign-off run on it (ECO_SIGNOFF), and writes a new build in
# ECO_WORK: 6_1_fill.odb from the ECO, then the flow's final report and GDS. The synthesized netlist and the scan
# chains are copied over, so that the sign-off configuration can judge ECO_WORK with -D work=ECO_WORK.

ECO_FROM    ?= build/flow
ECO_WORK    ?= build/flow_eco
ECO_SIGNOFF ?= $(SIGNOFF_OUT)
ECO_EDITS   ?= flow/scripts/eco_round1.tcl
ECO_TRIAL   ?= 0

ECO_FROM_RESULTS = $(ECO_FROM)/results/asap7/rotary_attention/base
ECO_RESULTS      = $(ECO_WORK)/results/asap7/rotary_attention/base
ECO_FROM_REPORTS = $(ECO_FROM)/reports/asap7/rotary_attention/base
ECO_REPORTS      = $(ECO_WORK)/reports/asap7/rotary_attention/base
ECO_LOGS         = $(ECO_WORK)/logs/asap7/rotary_attention/base
ECO_ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
                   FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ECO_WORK) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco

eco:
	@for f in $(ECO_FROM_RESULTS)/6_final.odb $(ECO_FROM_RESULTS)/6_final.sdc $(ECO_FROM_RESULTS)/5_route.sdc \
	  $(ECO_FROM_RESULTS)/1_2_yosys.v $(ECO_FROM_RESULTS)/scan_chains.txt $(ECO_FROM_REPORTS)/synth_stat.txt $(ECO_SIGNOFF)/parasitics/SS.spef \
	  $(ECO_SIGNOFF)/parasitics/FF.spef $(ECO_SIGNOFF)/timing/func/SS/max_slew.rpt; do \
	  test -f $$f || { echo "eco: $$f is missing"; exit 1; }; done
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ECO_FROM_REPORTS)/synth_stat.txt $(ECO_REPORTS)/
	cp $(ECO_FROM_RESULTS)/1_2_yosys.v $(ECO_FROM_RESULTS)/scan_chains.txt $(ECO_FROM_RESULTS)/5_route.sdc \
	  $(ECO_RESULTS)/
	ECO_ODB=$(abspath $(ECO_FROM_RESULTS)/6_final.odb) ECO_SDC=$(abspath $(ECO_FROM_RESULTS)/6_final.sdc) \
	  ECO_SPEF_SLOW=$(abspath $(ECO_SIGNOFF)/parasitics/SS.spef) ECO_SPEF_FAST=$(abspath $(ECO_SIGNOFF)/parasitics/FF.spef) \
	  ECO_SLEW_REPORT=$(abspath $(ECO_SIGNOFF)/timing/func/SS/max_slew.rpt) \
	  ECO_HOLD_REPORTS="$(abspath $(ECO_SIGNOFF)/timing/func/FF/hold.rpt $(ECO_SIGNOFF)/timing/shift/FF/hold.rpt)" \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_TRIAL=$(ECO_TRIAL) \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_eco
	grep -q "^eco: PASS" $(ECO_LOGS)/6_eco.log
	test "$(ECO_TRIAL)" = 1 || $(ECO_ORFS) do-6_final.sdc do-6_report do-gds
