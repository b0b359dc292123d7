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

.PHONY: cts hold route fix finish views check-skew-cts check-skew-route check-skew-fix check-skew-bad backend-clean

cts: $(BUILD)/cts/$(DESIGN_TOP).odb check-skew-cts
hold: $(BUILD)/hold/$(DESIGN_TOP).odb
route: $(BUILD)/route/$(DESIGN_TOP).odb check-skew-route
fix: $(BUILD)/fix/$(DESIGN_TOP).odb check-skew-fix
finish: $(BUILD)/final/$(DESIGN_TOP).gds
views: $(BUILD)/final/views.done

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
# again.
FIX_SESSION = FIX_SPEF_DIR=$(BUILD)/route FIX_OUT=$(@D)
$(BUILD)/fix/inputs.sha: $(BUILD)/route/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/fix.tcl $(FLOW_DIR)/fix_route.tcl $(FLOW_DIR)/spef_keep.py $(BACKEND_INPUTS) -- \
		THREADS=$(THREADS) "DONT_USE=$(DONT_USE)"

$(BUILD)/fix/slow/$(DESIGN_TOP).odb: $(BUILD)/fix/inputs.sha
	@echo "fix: started $$(date +%T)"
	$(FIX_SESSION) FIX_FROM=$(BUILD)/route $(SLOW_SESSION) -log $(BUILD)/fix/slow.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/typical/$(DESIGN_TOP).odb: $(BUILD)/fix/slow/$(DESIGN_TOP).odb
	$(FIX_SESSION) FIX_FROM=$(<D) CORNERS=typical $(BACKEND_OPENROAD) -log $(BUILD)/fix/typical.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/fast/$(DESIGN_TOP).odb: $(BUILD)/fix/typical/$(DESIGN_TOP).odb
	$(FIX_SESSION) FIX_FROM=$(<D) $(FAST_SESSION) -log $(BUILD)/fix/fast.log $(FLOW_DIR)/fix.tcl

$(BUILD)/fix/$(DESIGN_TOP).odb: $(BUILD)/fix/fast/$(DESIGN_TOP).odb
	FIX_FROM=$(<D) $(SLOW_SESSION) -log $(BUILD)/fix/route.log $(FLOW_DIR)/fix_route.tcl
	@echo "fix: finished $$(date +%T)"

# Fill, connect supplies and stream the GDS with the platform's layer table, copied into the build folder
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

$(BUILD)/final/$(DESIGN_TOP).gds: $(BUILD)/final/$(DESIGN_TOP).odb
	sed -e 's|<lef-files>merged.lef</lef-files>|$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(KLAYOUT_TECH) > $(BUILD)/final/sky130hd.lyt
	cp $(KLAYOUT_PROPERTIES) $(BUILD)/final/sky130hd.lyp
	grep -q "$(notdir $(KIT_DIR))/sky130_sram" $(BUILD)/final/sky130hd.lyt
	klayout -zz -r $(FLOW_HOME)/util/def2stream.py -rd design_name=$(DESIGN_TOP) \
		-rd in_def=$(BUILD)/final/$(DESIGN_TOP).def -rd in_files="$(GDS_FILES)" -rd tech_file=$(BUILD)/final/sky130hd.lyt \
		-rd layer_map= -rd seal_file= -rd out_file=$(BUILD)/final/partial.gds > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; exit 1; }
	@! grep -E "^\[ERROR\]|Warning.*(not found|no such)" $(BUILD)/final/gds.log
	mv $(BUILD)/final/partial.gds $@
	@grep -E "^\[INFO\] (All LEF|No orphan)" $(BUILD)/final/gds.log

# Write the hand-off views of the final layout: abstract, netlists and SPEF, then Liberty and timing in one session a
# corner, since with several corners loaded a view takes another corner's delays
VIEW_CORNERS = slow typical fast
$(BUILD)/final/views.done: $(BUILD)/final/$(DESIGN_TOP).gds $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_corner.tcl
	CORNERS=slow $(BACKEND_OPENROAD) -log $(BUILD)/final/views.log $(FLOW_DIR)/views.tcl
	for corner in $(VIEW_CORNERS); do \
		CORNERS=$$corner $(BACKEND_OPENROAD) -log $(BUILD)/final/views_$$corner.log $(FLOW_DIR)/views_corner.tcl || exit 1; \
	done
	cp constraints/func.sdc $(BUILD)/final/$(DESIGN_TOP).func.sdc
	cp constraints/shift.sdc $(BUILD)/final/$(DESIGN_TOP).shift.sdc
	touch $@
