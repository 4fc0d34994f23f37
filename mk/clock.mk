# Clock tree and hold buffer checks

CLOCK_ODB          ?= $(WORK_HOME)/results/asap7/rotary_attention/base/6_final.odb
CLOCK_SPEF_DIR     ?=
CLOCK_SPEF_SLOW    ?= $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/SS.spef)
CLOCK_SPEF_TYPICAL ?= $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/TT.spef)
CLOCK_SPEF_FAST    ?= $(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/FF.spef)
CLOCK_LOG_DIR      ?= $(WORK_HOME)/logs/clock
CLOCK_MODES        ?= func shift
CLOCK_CORNERS      ?= slow typical fast
CLOCK_ROUTED       ?= 1
CLOCK_THREADS      ?= 4
OPENROAD           ?= openroad

CLOCK_SESSIONS = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),check-clock-$(mode)-$(corner)))

clock_spef = $(CLOCK_SPEF_$(subst slow,SLOW,$(subst fast,FAST,$(subst typical,TYPICAL,$(1)))))

# Judge a check by the last line of its log
# A pass or a measured miss ends the log with its verdict. Any other last line means that the tool stopped early,
# so the check could not run.
# $(1) log, $(2) pattern of a pass, $(3) pattern of a measured miss, $(4) name of the check
check_verdict = last="$$(tail -n 1 $(1))"; \
  if printf '%s\n' "$$last" | grep -Eq '$(2)'; then exit 0; fi; \
  if printf '%s\n' "$$last" | grep -Eq '$(3)|: FAIL cannot run'; then exit 1; fi; \
  echo "$(4): FAIL cannot run: $(1) ends without a verdict"; exit 1

.PHONY: check-clock check-hold-buffers $(CLOCK_SESSIONS)

check-clock: $(CLOCK_SESSIONS)

# Run one session for each mode and corner
$(CLOCK_SESSIONS): check-clock-%:
	@mkdir -p $(CLOCK_LOG_DIR)
	CHECK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst -, ,$*)) CLOCK_CORNER=$(word 2,$(subst -, ,$*)) \
	  CLOCK_SPEF=$(call clock_spef,$(word 2,$(subst -, ,$*))) CLOCK_ROUTED=$(CLOCK_ROUTED) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -no_init -threads $(CLOCK_THREADS) -exit scripts/check_clock.tcl 2>&1 \
	  | tee $(CLOCK_LOG_DIR)/check_clock_$*.log
	@$(call check_verdict,$(CLOCK_LOG_DIR)/check_clock_$*.log,^check_clock: PASS,^check_clock: FAIL in mode,check_clock $*)

check-hold-buffers:
	@mkdir -p $(CLOCK_LOG_DIR)
	CHECK_ODB=$(CLOCK_ODB) $(OPENROAD) -no_init -threads 1 -exit scripts/check_hold_buffers.tcl 2>&1 \
	  | tee $(CLOCK_LOG_DIR)/check_hold_buffers.log
	@$(call check_verdict,$(CLOCK_LOG_DIR)/check_hold_buffers.log,^check_hold_buffers: PASS,^check_hold_buffers: FAIL hold buffer area,check_hold_buffers)
