# Angle table reads during a chunk-layer

TABLE_READ_WORK    ?= build/table_read
TABLE_READ_ROTATOR ?= rtl/rotator.sv
TABLE_READ_FLAGS   ?= +seed=1

# The design's files come from design.json. TABLE_READ_ROTATOR can replace rtl/rotator.sv with a patched copy
# outside the repository, to try a fix without touching the RTL.
TABLE_READ_RTL = $(patsubst rtl/rotator.sv,$(TABLE_READ_ROTATOR), \
                   $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

TABLE_READ_LOG = $(TABLE_READ_WORK)/table_read.log

.PHONY: sim-table-read

# Build and run the testbench
# The kit's clock gate model passes no clock in Verilator, so tb/icg_model.sv stands in for it. The simulation
# report of Verilator is switched off, so that the last line of the log is the bench's verdict.
sim-table-read:
	rm -rf $(TABLE_READ_WORK)/obj $(TABLE_READ_WORK)/build.log $(TABLE_READ_LOG)
	mkdir -p $(TABLE_READ_WORK)
	{ echo "table_read: building with $(TABLE_READ_ROTATOR)"; \
	  test -n "$(TABLE_READ_RTL)" || { echo "table_read: FAIL cannot run: no file list from design.json"; exit 1; }; \
	  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    --x-initial unique --x-assign unique -j 2 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	    --Mdir $(TABLE_READ_WORK)/obj --top-module table_read_tb -o table_read \
	    sim/fakeram_256x128.v sim/fakeram7_256x32.v tb/icg_model.sv $(TABLE_READ_RTL) tb/table_read_tb.sv \
	    > $(TABLE_READ_WORK)/build.log 2>&1 \
	    || { tail -n 20 $(TABLE_READ_WORK)/build.log; echo "table_read: FAIL cannot run: the build failed"; exit 1; }; \
	  echo "table_read: running"; \
	  $(TABLE_READ_WORK)/obj/table_read +verilator+quiet $(TABLE_READ_FLAGS); \
	} 2>&1 | tee $(TABLE_READ_LOG)
	@last="$$(tail -n 1 $(TABLE_READ_LOG))"; \
	if [ "$$last" = "TABLE_READ PASS" ]; then exit 0; fi; \
	printf '%s\n' "$$last" | grep -Eq "^TABLE_READ FAIL|: FAIL cannot run" \
	  || echo "table_read: FAIL cannot run: $(TABLE_READ_LOG) ends without a verdict"; \
	exit 1
