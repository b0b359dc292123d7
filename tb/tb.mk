# Testbench runs

SIGNOFF_CONFIG := signoff/alyssum_dli.toml
TB_BUILD = $(BUILD)/tb
TB_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TB_SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
TB_SRAM = $(TB_BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v
TB_READ = $(PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
TB_RTL = $(shell $(TB_READ) '" ".join(d["files"])')
TB_FILES = $(shell $(TB_READ) '" ".join(d["bench"]["files"])')
TB_TOP = $(shell $(TB_READ) 'd["bench"]["top"]')
TB_PERIOD = $(shell $(TB_READ) 'd["clocks"][0]["period_ns"]')
TB_BINARY = $(TB_BUILD)/obj/V$(TB_TOP)
TB_VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL "-DUNIT_DELAY=\#0" --build-jobs $(THREADS) --top-module $(TB_TOP) -Mdir $(TB_BUILD)/obj \
	$(TB_CELLS)/primitives.v $(TB_CELLS)/sky130_fd_sc_hd.v $(TB_SRAM) $(TB_RTL) $(TB_FILES)
TB_MISSES ?= tb/misses.txt

.PHONY: bench bench-direct bench-misses

ifneq ($(wildcard $(SIGNOFF_CONFIG)),)
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(BUILD)/signoff/bench
else
bench: bench-direct
endif

# Copy the kit's SRAM model with VERBOSE at 0. At 1 it prints every read and write of all eight macros,
# about half a million lines for the bench runs.
$(TB_SRAM): $(TB_SRAM_KIT)
	mkdir -p $(TB_BUILD)
	sed 's/^\( *parameter VERBOSE = \)1 ;/\10 ;/' $< > $@.tmp
	grep -q '^ *parameter VERBOSE = 0 ;' $@.tmp
	mv $@.tmp $@

# Build the bench with the kit's cell and SRAM models, then run each plusargs entry
bench-direct: $(TB_SRAM)
	mkdir -p $(TB_BUILD)
	rm -f $(TB_BUILD)/*.log
	$(TB_VERILATE)
	$(TB_READ) '"\n".join(d["bench"]["plusargs"])' | while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		echo "bench run $$name"; \
		$(TB_BUILD)/obj/V$(TB_TOP) $$args +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$$name.log 2>&1; \
		grep -E '^(BENCH|FIGURE)' $(TB_BUILD)/$$name.log; \
	done
	! grep -L '^BENCH PASS$$' $(TB_BUILD)/*.log | grep .
	! grep -l '^BENCH FAIL$$' $(TB_BUILD)/*.log

# Run each entry of tb/misses.txt on a fresh build of the bench. A known miss fails, so the target passes only
# once every entry prints BENCH PASS and exits cleanly.
bench-misses: $(TB_SRAM)
	mkdir -p $(TB_BUILD)/misses
	rm -f $(TB_BUILD)/misses/*
	$(TB_VERILATE)
	grep -v -e '^#' -e '^[[:space:]]*$$' $(TB_MISSES) | while read -r args; do \
		name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
		log=$(TB_BUILD)/misses/$$name.log; \
		echo "bench miss $$name"; \
		$(TB_BINARY) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1 || echo "exit status $$?" >> $$log; \
		grep -E '^(BENCH|FIGURE|exit status)' $$log; \
		if ! grep -qx 'BENCH PASS' $$log || grep -qx 'BENCH FAIL' $$log || grep -q '^exit status' $$log; then \
			echo "$$args" >> $(TB_BUILD)/misses/failed; \
		fi; \
	done
	if [ -s $(TB_BUILD)/misses/failed ]; then echo "bench misses that did not pass:"; cat $(TB_BUILD)/misses/failed; exit 1; fi
