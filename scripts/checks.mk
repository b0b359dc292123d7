# Project checks outside the sign-off command

XCHECK_DIR = $(BUILD)/xcheck
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: xcheck xcheck-bad reference-test

# Copy the SRAM model with its access messages emptied, since Icarus cannot bind their memory index
$(XCHECK_DIR)/sram_model.v: $(SRAM_MODEL)
	@mkdir -p $(@D)
	sed -e 's/\$$display(.*);/;/' $< > $@

$(XCHECK_DIR)/xcheck.vvp: $(RTL_FILES) scripts/xcheck_tb.sv $(XCHECK_DIR)/sram_model.v
	@echo "xcheck: compiling with Icarus"
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s xcheck_tb -o $@ \
		$(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(XCHECK_DIR)/sram_model.v $(RTL_FILES) scripts/xcheck_tb.sv

# Run with both resets applied: every control output must be known
xcheck: $(XCHECK_DIR)/xcheck.vvp
	vvp -n $< | tee $(XCHECK_DIR)/xcheck.log | grep -v "Reading\|Writing"
	@grep -qx "XCHECK PASS" $(XCHECK_DIR)/xcheck.log && ! grep -q "XCHECK FAIL" $(XCHECK_DIR)/xcheck.log

# Run with the resets left unknown: the check must fail
xcheck-bad: $(XCHECK_DIR)/xcheck.vvp
	vvp -n $< +no_reset > $(XCHECK_DIR)/xcheck_bad.log
	@grep -qx "XCHECK FAIL" $(XCHECK_DIR)/xcheck_bad.log && echo "xcheck-bad: failed as it must"

reference-test:
	$(PYTHON) tests/test_reference.py

# Hold buffer area of the final layout, and the same check with no allowance, which must fail
HOLD_AREA_LIMIT_PCT ?= 8.0
HOLD_DB ?= $(BUILD)/final/$(DESIGN_TOP).odb
CHECK_HOLD_AREA = FLOW_HOME=$(FLOW_HOME) KIT_DIR=$(KIT_DIR) HOLD_DB=$(HOLD_DB) \
	openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_hold_area.tcl

.PHONY: hold-area hold-area-bad
hold-area:
	HOLD_AREA_LIMIT_PCT=$(HOLD_AREA_LIMIT_PCT) $(CHECK_HOLD_AREA)

hold-area-bad:
	@mkdir -p $(BUILD)/check_bad
	@if HOLD_AREA_LIMIT_PCT=0.0 $(CHECK_HOLD_AREA) > $(BUILD)/check_bad/hold_area.log 2>&1; then \
		echo "hold-area-bad: the check passed with no allowance"; exit 1; fi
	@grep -q "^FAIL check_hold_area: hold cells take" $(BUILD)/check_bad/hold_area.log || { \
		echo "hold-area-bad: the check failed for another reason"; cat $(BUILD)/check_bad/hold_area.log; exit 1; }
	@echo "hold-area-bad: the check failed with no allowance, as expected"

# Open nets of a routed layout (flow/net_opens.py): every signal net's wires must join all of its pins. The failing
# twin moves one routed cell 10 um away from its wires (scripts/open_damage.tcl), and must find its net open.
OPENS_DB ?= $(BUILD)/final/$(DESIGN_TOP).odb
OPENS_DIR ?= $(BUILD)/opens
NET_OPENS = openroad -python -no_splash $(FLOW_DIR)/net_opens.py

.PHONY: opens opens-bad
opens:
	@mkdir -p $(OPENS_DIR)
	@rm -f $(OPENS_DIR)/opens.txt
	$(NET_OPENS) $(OPENS_DB) $(OPENS_DIR)/opens.txt
	@grep -q "^checked_nets [1-9]" $(OPENS_DIR)/opens.txt || { echo "FAIL opens: no net checked"; exit 1; }
	@grep -qx "open_nets 0" $(OPENS_DIR)/opens.txt || { \
		echo "FAIL opens: $$(sed -n 's/^open_nets //p' $(OPENS_DIR)/opens.txt) open nets in $(OPENS_DB)"; \
		grep "^open " $(OPENS_DIR)/opens.txt | head -20; exit 1; }
	@echo "opens: PASS, $$(sed -n 's/^checked_nets //p' $(OPENS_DIR)/opens.txt) nets checked, none open"

opens-bad:
	@mkdir -p $(OPENS_DIR)/bad
	@rm -f $(OPENS_DIR)/bad/*
	DAMAGE_FROM=$(OPENS_DB) DAMAGE_TO=$(OPENS_DIR)/bad/$(DESIGN_TOP).odb openroad -exit -no_init -no_splash \
		scripts/open_damage.tcl > $(OPENS_DIR)/bad/damage.log 2>&1 || { tail -5 $(OPENS_DIR)/bad/damage.log; exit 1; }
	@grep "^open_damage: moved" $(OPENS_DIR)/bad/damage.log
	$(NET_OPENS) $(OPENS_DIR)/bad/$(DESIGN_TOP).odb $(OPENS_DIR)/bad/opens.txt
	@net=$$(sed -n 's/^open_damage: moved .* on net //p' $(OPENS_DIR)/bad/damage.log); \
	if [ -z "$$net" ]; then echo "opens-bad: the damage named no net"; exit 1; fi; \
	if grep -qx "open_nets 0" $(OPENS_DIR)/bad/opens.txt; then \
		echo "opens-bad: the check found no open net after a cell moved"; exit 1; fi; \
	grep -qF "open $$net " $(OPENS_DIR)/bad/opens.txt || { \
		echo "opens-bad: the check did not find $$net open"; exit 1; }; \
	echo "opens-bad: the check found $$net and $$(($$(sed -n 's/^open_nets //p' $(OPENS_DIR)/bad/opens.txt) - 1)) more nets open at the moved cell, as expected"
