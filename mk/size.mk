# Cell count by unit

SIZE_WORK ?= build/size

.PHONY: size-by-unit

# Synthesize with the unit boundaries kept
# The flat synthesis of the flow optimizes across units, so its total is a few per cent lower than the sum here.
size-by-unit:
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  WORK_HOME=$(SIZE_WORK) NUM_CORES=1 DONT_USE_CELLS="$(FLOW_DONT_USE)" SYNTH_HIERARCHICAL=1 \
	  SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/size_by_unit.py $(SIZE_WORK)/reports/asap7/rotary_attention/base/synth_stat.txt \
	  | tee $(SIZE_WORK)/size_by_unit.log
	grep -q "^size_by_unit: PASS" $(SIZE_WORK)/size_by_unit.log
