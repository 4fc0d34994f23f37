# Idle power and reset simulation

WORK_HOME     ?= build/flow
POWER_RESULTS ?= $(WORK_HOME)/results/asap7/rotary_attention/base
POWER_ODB     ?= $(POWER_RESULTS)/6_final.odb
POWER_SDC     ?=
POWER_SPEF    ?= $(wildcard $(patsubst %.odb,%.spef,$(POWER_ODB)))
POWER_WORK    ?= $(WORK_HOME)/power
POWER_LIMIT   ?= 15
POWER_CORNER  ?= SS
POWER_THREADS ?= 4
POWER_FLAGS   ?=

RESET_NETLIST ?= $(POWER_RESULTS)/1_2_yosys.v
RESET_WORK    ?= $(WORK_HOME)/reset_sim
RESET_FLAGS   ?=

.PHONY: check-idle-power reset-sim

# Compare idle with full-load standard-cell power on a gate-level simulation of the database
# The targets are judged at SS, so the standard cells are read at POWER_CORNER and the parasitics must be that
# corner's.
check-idle-power:
	mkdir -p $(POWER_WORK)
	python3 scripts/idle_power.py --odb "$(POWER_ODB)" --work $(POWER_WORK) --limit-pct $(POWER_LIMIT) \
	  --corner $(POWER_CORNER) --threads $(POWER_THREADS) $(if $(POWER_SDC),--sdc "$(POWER_SDC)") $(if $(POWER_SPEF),--spef "$(POWER_SPEF)") \
	  $(POWER_FLAGS) 2>&1 | tee $(POWER_WORK)/idle_power.log
	@$(call check_verdict,$(POWER_WORK)/idle_power.log,^idle_power: PASS$$,^idle_power: FAIL \([0-9]+ failed\)$$,idle_power)

# Check that no control output is unknown after both resets
reset-sim:
	mkdir -p $(RESET_WORK)
	python3 scripts/reset_sim.py "$(RESET_NETLIST)" --work $(RESET_WORK) $(RESET_FLAGS) 2>&1 \
	  | tee $(RESET_WORK)/reset_sim.log
	@$(call check_verdict,$(RESET_WORK)/reset_sim.log,^reset_sim: PASS$$,^reset_sim: FAIL control outputs unknown,reset_sim)
