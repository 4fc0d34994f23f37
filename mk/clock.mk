# Clock tree and hold buffer checks

CLOCK_ODB          ?= $(WORK_HOME)/results/asap7/rotary_attention/base/6_final.odb
CLOCK_SPEF_SLOW    ?=
CLOCK_SPEF_FAST    ?=
CLOCK_SPEF_TYPICAL ?=
CLOCK_LOG_DIR      ?= $(WORK_HOME)/logs/clock
CLOCK_MODES        ?= func shift
CLOCK_CORNERS      ?= slow fast
CLOCK_ROUTED       ?= 1
CLOCK_THREADS      ?= 1
OPENROAD           ?= openroad

CLOCK_SESSIONS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clock-$(mode)-$(corner)))

clock_spef = $(CLOCK_SPEF_$(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1)))))

.PHONY: check-clock check-hold-buffers $(CLOCK_SESSIONS)

check-clock: $(CLOCK_SESSIONS)

# Run one session for each mode and corner
# The verdict is read from the log, since the tee hides the tool's exit status.
$(CLOCK_SESSIONS): check-clock-%:
	@mkdir -p $(CLOCK_LOG_DIR)
	CHECK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CLOCK_SPEF=$(call clock_spef,$(word 2,$(subst -, ,$*))) CLOCK_ROUTED=$(CLOCK_ROUTED) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(CLOCK_THREADS) -exit scripts/check_clock.tcl 2>&1 \
	  | tee $(CLOCK_LOG_DIR)/check_clock_$*.log
	tail -n 1 $(CLOCK_LOG_DIR)/check_clock_$*.log | grep -q "^check_clock: PASS"

check-hold-buffers:
	@mkdir -p $(CLOCK_LOG_DIR)
	CHECK_ODB=$(CLOCK_ODB) $(OPENROAD) -no_init -threads 1 -exit scripts/check_hold_buffers.tcl 2>&1 \
	  | tee $(CLOCK_LOG_DIR)/check_hold_buffers.log
	tail -n 1 $(CLOCK_LOG_DIR)/check_hold_buffers.log | grep -q "^check_hold_buffers: PASS"
