# Scan chain check and scan shift simulation

SCAN_DB ?= $(BUILD)/place/$(DESIGN_TOP).odb
SCAN_CHECK_DIR = $(BUILD)/scan_check
SCAN_SIM_DIR = $(BUILD)/scan_sim
SCAN_BAD_CHAIN ?= 2
SCAN_OPENROAD = $(FLOW_ENV) openroad -exit -no_init -no_splash -threads $(THREADS)
SCAN_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_TB = tb/scan/scan_shift_tb.sv tb/scan/sram_stub.v

.PHONY: scan-check scan-check-bad scan-sim scan-sim-bad

# Trace the chains in the database
scan-check: $(SCAN_DB)
	@mkdir -p $(SCAN_CHECK_DIR)
	@SCAN_DB=$(SCAN_DB) $(SCAN_OPENROAD) -log $(SCAN_CHECK_DIR)/check.log scripts/check_scan.tcl > /dev/null || { \
		grep -E "^(FAIL|check_scan|chain|[0-9]+ )|ERROR|Error" $(SCAN_CHECK_DIR)/check.log; exit 1; }
	@grep -E "^(ok|check_scan|chain|[0-9]+ )" $(SCAN_CHECK_DIR)/check.log

# The same check must fail on a copy in which one flop of a chain takes its scan input from its own output
scan-check-bad: $(SCAN_DB)
	@mkdir -p $(SCAN_CHECK_DIR)
	SCAN_DB=$(SCAN_DB) SCAN_BROKEN_DB=$(SCAN_CHECK_DIR)/broken.odb SCAN_BAD_CHAIN=$(SCAN_BAD_CHAIN) \
		$(SCAN_OPENROAD) -log $(SCAN_CHECK_DIR)/break.log scripts/scan_break.tcl > /dev/null
	@grep "^scan_break" $(SCAN_CHECK_DIR)/break.log
	@if SCAN_DB=$(SCAN_CHECK_DIR)/broken.odb $(SCAN_OPENROAD) -log $(SCAN_CHECK_DIR)/check_bad.log \
		scripts/check_scan.tcl > /dev/null 2>&1; then \
		echo "scan-check-bad: the check passed a broken chain"; exit 1; fi
	@grep "^FAIL" $(SCAN_CHECK_DIR)/check_bad.log
	@grep -q "^FAIL  chain $(SCAN_BAD_CHAIN) traced .* reaches 0 scan inputs" $(SCAN_CHECK_DIR)/check_bad.log || { \
		echo "scan-check-bad: the check failed for another reason"; exit 1; }
	@echo "scan-check-bad: the check failed on the broken chain, as expected"

# Write the netlist and read the chain lengths from it
$(SCAN_SIM_DIR)/$(DESIGN_TOP).v: $(SCAN_DB)
	@mkdir -p $(@D)
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$@ $(SCAN_OPENROAD) -log $(SCAN_SIM_DIR)/netlist.log scripts/scan_netlist.tcl > /dev/null

$(SCAN_SIM_DIR)/lengths.txt: $(SCAN_SIM_DIR)/$(DESIGN_TOP).v tb/scan/scan_chains.py
	$(PYTHON) tb/scan/scan_chains.py $< --lengths $@ --break-chain $(SCAN_BAD_CHAIN) --broken $(SCAN_SIM_DIR)/broken.v

# Compile the bench with the kit's cell models and run one netlist
SCAN_LENGTHS = $$(awk '{printf "+length%d=%d ", $$1, $$2}' $(SCAN_SIM_DIR)/lengths.txt)
define scan_shift
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o $(SCAN_SIM_DIR)/$(1).vvp \
		$(SCAN_CELLS)/primitives.v $(SCAN_CELLS)/sky130_fd_sc_hd.v $(SCAN_TB) $(2)
	@start=$$(date +%s); timeout 900 vvp -n $(SCAN_SIM_DIR)/$(1).vvp $(SCAN_LENGTHS) > $(SCAN_SIM_DIR)/$(1).log 2>&1; \
		echo "$(1): simulated in $$(( $$(date +%s) - start )) s"
	@grep -E "^SCAN|ERROR|Error" $(SCAN_SIM_DIR)/$(1).log
endef

scan-sim: $(SCAN_SIM_DIR)/lengths.txt $(SCAN_TB)
	$(call scan_shift,scan-sim,$(SCAN_SIM_DIR)/$(DESIGN_TOP).v)
	@grep -qx "SCAN PASS" $(SCAN_SIM_DIR)/scan-sim.log

# The same simulation must fail on the copy with two scan inputs swapped, on the broken chain alone
scan-sim-bad: $(SCAN_SIM_DIR)/lengths.txt $(SCAN_TB)
	$(call scan_shift,scan-sim-bad,$(SCAN_SIM_DIR)/broken.v)
	@! grep -qx "SCAN PASS" $(SCAN_SIM_DIR)/scan-sim-bad.log || { echo "scan-sim-bad: the simulation passed a broken chain"; exit 1; }
	@grep -qx "SCAN FAIL 1 chains" $(SCAN_SIM_DIR)/scan-sim-bad.log && \
		grep -q "^SCAN chain $(SCAN_BAD_CHAIN) length [0-9]*: [0-9]* bits checked, [1-9][0-9]* mismatches" $(SCAN_SIM_DIR)/scan-sim-bad.log || { \
		echo "scan-sim-bad: the simulation failed for another reason"; exit 1; }
	@echo "scan-sim-bad: chain $(SCAN_BAD_CHAIN) failed alone, as expected"
