# Clock tree, routing, finishing and hand-off views

FAST_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
BACKEND_TCL = $(FLOW_DIR)/backend_setup.tcl
BACKEND_OPENROAD = $(FLOW_ENV) FAST_CELL_LIB=$(FAST_CELL_LIB) QT_QPA_PLATFORM=offscreen \
	openroad -exit -no_init -no_splash -threads $(THREADS)
SLOW_SESSION = CORNERS=slow $(BACKEND_OPENROAD)
FAST_SESSION = CORNERS=fast $(BACKEND_OPENROAD)
BACKEND_INPUTS = $(BACKEND_TCL) $(KIT_FILES) $(CELL_LIB) $(FAST_CELL_LIB) constraints/func.sdc /opt/signoff/sdc.tcl

# Skew limit per clock domain
SKEW_LIMIT_NS ?= 0.6
SKEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_SKEW = $(FLOW_ENV) SKEW_LIMIT_NS=$(SKEW_LIMIT_NS) openroad -exit -no_init -no_splash -threads $(THREADS) \
	scripts/check_skew.tcl

.PHONY: cts hold route fix finish views views-eco views-sdc-bad check-skew-cts check-skew-route check-skew-fix \
	check-skew-bad backend-clean

cts: $(BUILD)/cts/$(DESIGN_TOP).odb check-skew-cts
hold: $(BUILD)/hold/$(DESIGN_TOP).odb
route: $(BUILD)/route/$(DESIGN_TOP).odb check-skew-route
fix: $(BUILD)/fix/$(DESIGN_TOP).odb check-skew-fix
finish: $(BUILD)/final/$(DESIGN_TOP).gds
views: $(BUILD)/final/views.done
# The ECO stage is built under a lock that eco-signoff also takes, since with make -j2 signoff both goals ran the
# ECO's stages at once in run c8, and one rerouted the ECO while the sign-off command read it
views-eco:
	@mkdir -p $(BUILD)
	flock $(BUILD)/eco.lock $(MAKE) $(BUILD)/eco/final/views.done

backend-clean:
	rm -rf $(BUILD)/cts $(BUILD)/hold $(BUILD)/route $(BUILD)/fix $(BUILD)/final $(BUILD)/check_skew_bad

# Build the clock trees and repair timing
$(BUILD)/cts/inputs.sha: $(BUILD)/place/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/cts.tcl $(BACKEND_INPUTS) -- THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"

$(BUILD)/cts/$(DESIGN_TOP).odb: $(BUILD)/cts/inputs.sha
	@echo "cts: started $$(date +%T)"
	$(SLOW_SESSION) -log $(BUILD)/cts/cts.log $(FLOW_DIR)/cts.tcl
	@echo "cts: finished $$(date +%T)"

# Repair hold at the fast corner in a session of its own
$(BUILD)/hold/inputs.sha: $(BUILD)/cts/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/hold.tcl $(BACKEND_INPUTS) -- THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"

$(BUILD)/hold/$(DESIGN_TOP).odb: $(BUILD)/hold/inputs.sha
	$(FAST_SESSION) -log $(BUILD)/hold/hold.log $(FLOW_DIR)/hold.tcl

# Measure skew per domain at the slow and fast corners
check-skew-cts: $(BUILD)/cts/$(DESIGN_TOP).odb
	@status=0; for corner in $(SKEW_CORNERS); do \
		SKEW_DB=$(BUILD)/cts/$(DESIGN_TOP).odb SKEW_CORNER=$$corner SKEW_REPORT=$(BUILD)/cts/skew_$$corner.rpt \
			$(CHECK_SKEW) > $(BUILD)/cts/skew_$$corner.log 2>&1 || status=1; \
		cat $(BUILD)/cts/skew_$$corner.rpt 2>/dev/null; grep -E "^(FAIL|Error|\[ERROR)" $(BUILD)/cts/skew_$$corner.log; \
	done; exit $$status

check-skew-route check-skew-fix: check-skew-%: $(BUILD)/%/$(DESIGN_TOP).odb
	@status=0; for corner in $(SKEW_CORNERS); do \
		case $$corner in ss*) spef=slow ;; tt*) spef=typical ;; *) spef=fast ;; esac; \
		SKEW_DB=$(BUILD)/$*/$(DESIGN_TOP).odb SKEW_SPEF=$(BUILD)/$*/$$spef.spef SKEW_CORNER=$$corner \
			SKEW_REPORT=$(BUILD)/$*/skew_$$corner.rpt \
			$(CHECK_SKEW) > $(BUILD)/$*/skew_$$corner.log 2>&1 || status=1; \
		cat $(BUILD)/$*/skew_$$corner.rpt 2>/dev/null; grep -E "^(FAIL|Error|\[ERROR)" $(BUILD)/$*/skew_$$corner.log; \
	done; exit $$status

# The same check must fail on the placed design, whose clock nets have no tree yet
check-skew-bad: $(BUILD)/place/$(DESIGN_TOP).odb
	@mkdir -p $(BUILD)/check_skew_bad
	@if SKEW_DB=$< SKEW_CORNER=ss_100C_1v60 SKEW_REPORT=$(BUILD)/check_skew_bad/skew.rpt \
		$(CHECK_SKEW) > $(BUILD)/check_skew_bad/check.log 2>&1; then \
		echo "check-skew-bad: the check passed a design without a clock tree"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_skew_bad/check.log
	@grep -q "^FAIL check_skew .*skew .* over " $(BUILD)/check_skew_bad/check.log || { \
		echo "check-skew-bad: the check failed for another reason"; exit 1; }
	@echo "check-skew-bad: the check failed on the placed design, as expected"

# Route globally, judge congestion, repair antennas and route in detail
ANTENNA_ROUNDS ?= 1
$(BUILD)/route/inputs.sha: $(BUILD)/hold/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/route.tcl $(BACKEND_INPUTS) -- THREADS=$(THREADS) "DONT_USE=$(DONT_USE)" \
		ANTENNA_ROUNDS=$(ANTENNA_ROUNDS)

$(BUILD)/route/$(DESIGN_TOP).odb: $(BUILD)/route/inputs.sha
	@echo "route: started $$(date +%T)"
	ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) $(SLOW_SESSION) -log $(BUILD)/route/route.log $(FLOW_DIR)/route.tcl
	@echo "route: finished $$(date +%T)"

# Repair after routing, one corner a session: slow (clock slew and skew, slew, capacitance, setup and hold), then
# typical and fast (hold). Each session times the nets that still have their wires on the route stage's extraction,
# and the rest on estimates. One detailed route then takes every changed net, and the three corners are extracted
# again into fix/route_0.
FIX_SCRIPTS = $(FLOW_DIR)/fix.tcl $(FLOW_DIR)/fix_common.tcl $(FLOW_DIR)/fix_route.tcl $(FLOW_DIR)/fix_verify.tcl \
	$(FLOW_DIR)/spef_keep.py
FIX_SESSION = FIX_SPEF_DIR=$(BUILD)/route FIX_OUT=$(@D)
$(BUILD)/fix/inputs.sha: $(BUILD)/route/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FIX_SCRIPTS) $(BACKEND_INPUTS) -- THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"

$(BUILD)/fix/slow/$(DESIGN_TOP).odb: $(BUILD)/fix/inputs.sha
	@echo "fix: started $$(date +%T)"
	$(FIX_SESSION) FIX_FROM=$(BUILD)/route $(SLOW_SESSION) -log $(BUILD)/fix/slow.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/typical/$(DESIGN_TOP).odb: $(BUILD)/fix/slow/$(DESIGN_TOP).odb
	$(FIX_SESSION) FIX_FROM=$(<D) CORNERS=typical $(BACKEND_OPENROAD) -log $(BUILD)/fix/typical.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/fast/$(DESIGN_TOP).odb: $(BUILD)/fix/typical/$(DESIGN_TOP).odb
	$(FIX_SESSION) FIX_FROM=$(<D) $(FAST_SESSION) -log $(BUILD)/fix/fast.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/route_0/$(DESIGN_TOP).odb: $(BUILD)/fix/fast/$(DESIGN_TOP).odb
	FIX_FROM=$(<D) FIX_OUT=$(@D) $(SLOW_SESSION) -log $(BUILD)/fix/route.log $(FLOW_DIR)/fix_route.tcl

# Check the routed layout at every corner on its own extraction, one session each, against the limits of the
# constraints and Liberty. A round that misses one repairs from that extraction, and what it changed is routed and
# extracted again, for up to FIX_VERIFY_ROUNDS rounds. The rounds stop early once a round changes nothing, and the
# check after the last round only reports. What still misses is printed and written to fix/verify.txt, and does not
# stop make. The FIX_*_LIMIT settings tighten the limits for a trial of the rounds.
FIX_VERIFY_ROUNDS ?= 2
FIX_SETUP_LIMIT_NS ?= 0.0
FIX_HOLD_LIMIT_NS ?= 0.0
FIX_SLEW_LIMIT_NS ?=
FIX_CAP_LIMIT_PF ?=
FIX_LIMITS = FIX_SETUP_LIMIT_NS=$(FIX_SETUP_LIMIT_NS) FIX_HOLD_LIMIT_NS=$(FIX_HOLD_LIMIT_NS) \
	FIX_SLEW_LIMIT_NS=$(FIX_SLEW_LIMIT_NS) FIX_CAP_LIMIT_PF=$(FIX_CAP_LIMIT_PF)
FIX_ROUNDS_FILES = $(DESIGN_TOP).def slow.spef typical.spef fast.spef timing.rpt electrical.rpt route.txt
$(BUILD)/fix/verify.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ -- FIX_VERIFY_ROUNDS=$(FIX_VERIFY_ROUNDS) $(FIX_LIMITS)

$(BUILD)/fix/$(DESIGN_TOP).odb: $(BUILD)/fix/route_0/$(DESIGN_TOP).odb $(BUILD)/fix/verify.sha
	rm -rf $(BUILD)/fix/verify_* $(BUILD)/fix/route_[1-9]* $(BUILD)/fix/verify.txt
	@start=$$(date +%s); routed=$(<D); round=0; \
	while :; do \
		round=$$((round + 1)); repair=0; [ $$round -le $(FIX_VERIFY_ROUNDS) ] && repair=1; \
		from=$$routed; \
		for corner in slow typical fast; do \
			out=$(BUILD)/fix/verify_$$round/$$corner; mkdir -p $$out; \
			echo "fix: round $$round, $$corner check of $$routed (repair $$repair), $$(date +%T)"; \
			FIX_FROM=$$from FIX_SPEF_DIR=$$routed FIX_OUT=$$out FIX_REPAIR=$$repair $(FIX_LIMITS) CORNERS=$$corner \
				$(BACKEND_OPENROAD) -log $$out.log $(FLOW_DIR)/fix_verify.tcl > /dev/null || { tail -20 $$out.log; exit 1; }; \
			grep "^fix verify: worst clock gate" $$out.log || true; \
			cat $$out/check.txt $$out/repair.txt; \
			from=$$out; \
		done; \
		cat $(BUILD)/fix/verify_$$round/*/repair.txt | awk '$$2 > 0 {changed = 1} END {exit !changed}' || break; \
		echo "fix: round $$round routes its repairs, $$(date +%T)"; \
		FIX_FROM=$$from FIX_OUT=$(BUILD)/fix/route_$$round $(SLOW_SESSION) -log $(BUILD)/fix/route_$$round.log \
			$(FLOW_DIR)/fix_route.tcl > /dev/null || { tail -20 $(BUILD)/fix/route_$$round.log; exit 1; }; \
		cat $(BUILD)/fix/route_$$round/route.txt; \
		routed=$(BUILD)/fix/route_$$round; \
	done; \
	{ echo "fix verify: $$(basename $$routed), checked in round $$round with $(FIX_VERIFY_ROUNDS) repair rounds allowed"; \
		for corner in slow typical fast; do cat $(BUILD)/fix/verify_$$round/$$corner/check.txt; done; } \
		> $(BUILD)/fix/verify.partial; \
	if grep -q MISS $(BUILD)/fix/verify.partial; then echo "result MISS" >> $(BUILD)/fix/verify.partial; \
	else echo "result met" >> $(BUILD)/fix/verify.partial; fi; \
	for file in $(FIX_ROUNDS_FILES); do cp $$routed/$$file $(BUILD)/fix/$$file || exit 1; done; \
	cp $(BUILD)/fix/verify_$$round/slow/clock_gates.rpt $(BUILD)/fix/clock_gates.rpt; \
	echo "fix $$(($$(date +%s) - start)) s for the checks and their rounds on $(THREADS) threads" > $(BUILD)/fix/runtime.txt; \
	mv $(BUILD)/fix/verify.partial $(BUILD)/fix/verify.txt; \
	cp $$routed/$(DESIGN_TOP).odb $@.partial && mv $@.partial $@
	@cat $(BUILD)/fix/verify.txt
	@! grep -q "^result MISS" $(BUILD)/fix/verify.txt || \
		echo "fix: MISS, the routed layout still misses a limit after $(FIX_VERIFY_ROUNDS) repair rounds (fix/verify.txt)"
	@echo "fix: finished $$(date +%T)"

# The routed check must miss all four limits on the fixed layout when they are tightened beyond it
FIX_BAD_LIMITS = FIX_SETUP_LIMIT_NS=1.0 FIX_HOLD_LIMIT_NS=1.0 FIX_SLEW_LIMIT_NS=0.5 FIX_CAP_LIMIT_PF=0.05
.PHONY: fix-verify-bad
fix-verify-bad: $(BUILD)/fix/$(DESIGN_TOP).odb
	@rm -rf $(BUILD)/fix/check_bad
	@mkdir -p $(BUILD)/fix/check_bad
	FIX_FROM=$(BUILD)/fix FIX_SPEF_DIR=$(BUILD)/fix FIX_OUT=$(BUILD)/fix/check_bad FIX_REPAIR=0 $(FIX_BAD_LIMITS) \
		$(SLOW_SESSION) -log $(BUILD)/fix/check_bad/check.log $(FLOW_DIR)/fix_verify.tcl > /dev/null
	@cat $(BUILD)/fix/check_bad/check.txt
	@for miss in "setup .* under the 1.000 ns trial limit" "hold .* under the 1.000 ns trial limit" \
		"slew on [0-9]* pins" "capacitance on [0-9]* pins"; do \
		grep -q "MISS.* $$miss" $(BUILD)/fix/check_bad/check.txt || { \
			echo "fix-verify-bad: the check did not report the miss '$$miss'"; exit 1; }; \
	done
	@grep -qx "rerouted_nets 0" $(BUILD)/fix/check_bad/repair.txt || { \
		echo "fix-verify-bad: the check changed the layout"; exit 1; }
	@echo "fix-verify-bad: the check missed setup, hold, slew and capacitance on the tightened limits, as expected"

# Fill and connect supplies
KLAYOUT_TECH = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
KLAYOUT_PROPERTIES = $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp
GDS_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds

$(BUILD)/final/inputs.sha: $(BUILD)/fix/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/finish.tcl $(BACKEND_INPUTS) $(KLAYOUT_TECH) $(KLAYOUT_PROPERTIES) $(GDS_FILES) -- \
		THREADS=$(THREADS)

$(BUILD)/final/$(DESIGN_TOP).odb: $(BUILD)/final/inputs.sha
	$(SLOW_SESSION) -log $(BUILD)/final/finish.log $(FLOW_DIR)/finish.tcl

# GDS and hand-off views of a final layout, given its folder and the SDC files of its two modes. The GDS is streamed
# with the platform's layer table, copied into the folder. Liberty and timing take one session a corner, since with
# several corners loaded a view takes another corner's delays. Each written SDC must read back in a plain sta session
# at every corner, because the sign-off procedures that the constraints source are not part of the hand-off.
VIEW_CORNERS = slow typical fast
SDC_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_INPUTS = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_corner.tcl $(FLOW_DIR)/views_sdc.tcl scripts/check_sdc.tcl \
	/opt/signoff/sdc.tcl
CHECK_SDC = KIT_DIR=$(KIT_DIR) DESIGN_TOP=$(DESIGN_TOP) sta -no_init -no_splash -exit scripts/check_sdc.tcl

define hand_off
$(1)/$(DESIGN_TOP).gds: $(1)/$(DESIGN_TOP).odb
	sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(KLAYOUT_TECH) > $(1)/sky130hd.lyt
	cp $(KLAYOUT_PROPERTIES) $(1)/sky130hd.lyp
	grep -q "$(notdir $(KIT_DIR))/sky130_sram" $(1)/sky130hd.lyt
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd design_name=$(DESIGN_TOP) \
		-rd in_def=$(1)/$(DESIGN_TOP).def -rd in_files="$(GDS_FILES)" -rd tech_file=$(1)/sky130hd.lyt \
		-rd layer_map= -rd seal_file= -rd out_file=$(1)/partial.gds > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@! grep -E "^\[ERROR\]|Warning.*(not found|no such)" $(1)/gds.log
	mv $(1)/partial.gds $$@
	@grep -E "^\[INFO\] (All LEF|No orphan)" $(1)/gds.log

$(1)/views.done: $(1)/$(DESIGN_TOP).gds $(2) $(3) $(VIEWS_INPUTS)
	VIEWS_DIR=$(1) CORNERS=slow $$(BACKEND_OPENROAD) -log $(1)/views.log $(FLOW_DIR)/views.tcl
	for corner in $(VIEW_CORNERS); do \
		VIEWS_DIR=$(1) VIEWS_FUNC_SDC=$(2) CORNERS=$$$$corner $$(BACKEND_OPENROAD) -log $(1)/views_$$$$corner.log \
			$(FLOW_DIR)/views_corner.tcl || exit 1; \
	done
	VIEWS_DIR=$(1) VIEWS_MODE=func VIEWS_SDC=$(2) CORNERS=slow $$(BACKEND_OPENROAD) -log $(1)/views_func.log \
		$(FLOW_DIR)/views_sdc.tcl
	VIEWS_DIR=$(1) VIEWS_MODE=shift VIEWS_SDC=$(3) CORNERS=slow $$(BACKEND_OPENROAD) -log $(1)/views_shift.log \
		$(FLOW_DIR)/views_sdc.tcl
	@status=0; for mode in func shift; do for corner in $(SDC_CORNERS); do \
		SDC_FILE=$(1)/$(DESIGN_TOP).$$$$mode.sdc SDC_NETLIST=$(1)/$(DESIGN_TOP).v SDC_CORNER=$$$$corner \
			$(CHECK_SDC) > $(1)/check_sdc_$$$${mode}_$$$$corner.log 2>&1 || status=1; \
		grep -E "^(check_sdc|FAIL)" $(1)/check_sdc_$$$${mode}_$$$$corner.log; \
	done; done; exit $$$$status
	touch $$@
endef

# Base revision and the ECO revision, whose constraints are patched copies in its build folder
ECO_DIR ?= $(BUILD)/eco
ECO_FUNC_SDC ?= $(ECO_DIR)/constraints/func.sdc
ECO_SHIFT_SDC ?= $(ECO_DIR)/constraints/shift.sdc
$(eval $(call hand_off,$(BUILD)/final,constraints/func.sdc,constraints/shift.sdc))
$(eval $(call hand_off,$(ECO_DIR)/final,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC)))

# The read-back must fail on the source constraints, which need the sign-off procedures, and on a resolved SDC whose
# reference register is renamed
views-sdc-bad: $(BUILD)/final/views.done
	@mkdir -p $(BUILD)/check_bad
	@if SDC_FILE=constraints/func.sdc SDC_NETLIST=$(BUILD)/final/$(DESIGN_TOP).v SDC_CORNER=ss_100C_1v60 \
		$(CHECK_SDC) > $(BUILD)/check_bad/sdc_source.log 2>&1; then \
		echo "views-sdc-bad: the read-back passed the source constraints"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_bad/sdc_source.log
	@grep -q "^FAIL check_sdc: .* sources /opt/signoff/sdc.tcl" $(BUILD)/check_bad/sdc_source.log || { \
		echo "views-sdc-bad: the read-back failed on the source constraints for another reason"; exit 1; }
	sed -E '0,/-reference_pin \[get_pins \{/s//&missing_/' $(BUILD)/final/$(DESIGN_TOP).func.sdc \
		> $(BUILD)/check_bad/renamed.sdc
	@! cmp -s $(BUILD)/final/$(DESIGN_TOP).func.sdc $(BUILD)/check_bad/renamed.sdc || { \
		echo "views-sdc-bad: the copy was not corrupted"; exit 1; }
	@if SDC_FILE=$(BUILD)/check_bad/renamed.sdc SDC_NETLIST=$(BUILD)/final/$(DESIGN_TOP).v SDC_CORNER=ss_100C_1v60 \
		$(CHECK_SDC) > $(BUILD)/check_bad/sdc_renamed.log 2>&1; then \
		echo "views-sdc-bad: the read-back passed a missing reference register"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_bad/sdc_renamed.log
	@grep -q "^FAIL check_sdc: .*pin 'missing_.* not found" $(BUILD)/check_bad/sdc_renamed.log || { \
		echo "views-sdc-bad: the read-back failed on the renamed register for another reason"; exit 1; }
	@echo "views-sdc-bad: the read-back failed on both bad files, as expected"
