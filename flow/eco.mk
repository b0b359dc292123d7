# ECO revision on the routed base

ECO_BASE ?= $(BUILD)/final
ECO_DIR = $(BUILD)/eco
ECO_FINAL = $(ECO_DIR)/final
ECO_SDC_DIR = $(ECO_DIR)/constraints
ECO_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_ROUTE_PASSES ?= 7
ECO_MOVED_LIMIT_PCT ?= 4.0
eco_spefs = $(foreach corner,$(ECO_CORNERS),$1/$(DESIGN_TOP).$(corner).spef)
eco_role = $(if $(filter ss%,$1),slow,$(if $(filter tt%,$1),typical,fast))

.PHONY: eco eco-report eco-check eco-check-bad eco-hold-area eco-hold-area-bad eco-opens eco-opens-bad eco-signoff eco-signoff-command \
	eco-signoff-scripts eco-clean

eco: $(ECO_FINAL)/$(DESIGN_TOP).odb $(call eco_spefs,$(ECO_FINAL)) $(ECO_DIR)/verify.txt eco-report

eco-clean:
	rm -rf $(ECO_DIR) $(BUILD)/eco_check_bad

# Patch copies of both modes' constraints, and take the ECO's transition limit and hold uncertainty from them. The
# limits script fails unless the patch set each once in both modes, away from the base value.
$(ECO_DIR)/constraints.sha: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ constraints/func.sdc constraints/shift.sdc eco/constraints.patch $(FLOW_DIR)/eco_limits.tcl

$(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc $(ECO_SDC_DIR)/limits.txt &: $(ECO_DIR)/constraints.sha
	rm -rf $(ECO_SDC_DIR)
	mkdir -p $(ECO_SDC_DIR)
	cp constraints/func.sdc constraints/shift.sdc $(ECO_SDC_DIR)/
	patch -s -p1 --fuzz=0 -d $(ECO_DIR) -i $(CURDIR)/eco/constraints.patch
	tclsh $(FLOW_DIR)/eco_limits.tcl constraints $(ECO_SDC_DIR) $(ECO_SDC_DIR)/limits.txt

# Extract the base layout at the three corners
$(ECO_DIR)/base/inputs.sha: $(ECO_BASE)/$(DESIGN_TOP).odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $< $(FLOW_DIR)/eco_extract.tcl $(BACKEND_TCL) $(KIT_FILES) -- THREADS=$(THREADS)

$(call eco_spefs,$(ECO_DIR)/base) &: $(ECO_DIR)/base/inputs.sha
	EXTRACT_DB=$(ECO_BASE)/$(DESIGN_TOP).odb EXTRACT_DIR=$(ECO_DIR)/base CORNERS=slow $(BACKEND_OPENROAD) \
		-log $(ECO_DIR)/base/extract.log $(FLOW_DIR)/eco_extract.tcl

# Repair one corner a session: slow (slew, capacitance, setup and hold), then typical and fast (slew, capacitance
# and hold). Each session times the nets that keep their wires on the base extraction and the changed ones on
# estimates, and takes the wires off every net that it changes.
$(ECO_DIR)/inputs.sha: $(ECO_BASE)/$(DESIGN_TOP).odb $(call eco_spefs,$(ECO_DIR)/base) $(ECO_SDC_DIR)/func.sdc FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/net_opens.py $(FLOW_DIR)/spef_keep.py \
		$(BACKEND_INPUTS) -- THREADS=$(THREADS) "DONT_USE=$(DONT_USE)" ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES)

ECO_SESSION = ECO_SDC=$(ECO_SDC_DIR)/func.sdc ECO_OUT=$(@D)
$(ECO_DIR)/slow/$(DESIGN_TOP).odb: $(ECO_DIR)/inputs.sha
	@mkdir -p $(@D)
	@echo "eco: started $$(date +%T)"
	$(ECO_SESSION) ECO_FROM=$(ECO_BASE)/$(DESIGN_TOP).odb ECO_SPEF=$(ECO_DIR)/base/$(DESIGN_TOP).ss_100C_1v60.spef \
		$(SLOW_SESSION) -log $(ECO_DIR)/slow.log $(FLOW_DIR)/eco.tcl

$(ECO_DIR)/typical/$(DESIGN_TOP).odb: $(ECO_DIR)/slow/$(DESIGN_TOP).odb
	@mkdir -p $(@D)
	$(ECO_SESSION) ECO_FROM=$< ECO_SPEF=$(ECO_DIR)/base/$(DESIGN_TOP).tt_025C_1v80.spef \
		CORNERS=typical $(BACKEND_OPENROAD) -log $(ECO_DIR)/typical.log $(FLOW_DIR)/eco.tcl

$(ECO_DIR)/fast/$(DESIGN_TOP).odb: $(ECO_DIR)/typical/$(DESIGN_TOP).odb
	@mkdir -p $(@D)
	$(ECO_SESSION) ECO_FROM=$< ECO_SPEF=$(ECO_DIR)/base/$(DESIGN_TOP).ff_n40C_1v95.spef \
		$(FAST_SESSION) -log $(ECO_DIR)/fast.log $(FLOW_DIR)/eco.tcl

# Route what changed in passes of one session each, until a pass leaves no marker, no antenna net and no open net,
# reroutes nothing or the passes run out; then fill. The fill session fails if the last pass left an open net.
define eco_route_passes
	@mkdir -p $(@D)
	rm -f $(@D)/pass_* $(@D)/opens_* $(@D)/route_*.log
	@from=$<; \
	for pass in $$(seq 1 $(ECO_ROUTE_PASSES)); do \
		echo "eco: route pass $$pass from $$from, $$(date +%T)"; \
		ECO_FROM=$$from ECO_OUT=$(@D) ECO_PASS=$$pass $(SLOW_SESSION) -log $(@D)/route_$$pass.log \
			$(FLOW_DIR)/eco_route.tcl > /dev/null || { tail -20 $(@D)/route_$$pass.log; exit 1; }; \
		from=$(@D)/pass_$$pass.odb; \
		cat $(@D)/pass_$$pass.txt; \
		grep -qx "markers 0" $(@D)/pass_$$pass.txt && grep -qx "antenna_nets 0" $(@D)/pass_$$pass.txt && \
			grep -qx "open_nets 0" $(@D)/pass_$$pass.txt && break; \
		grep -qx "rerouted 0" $(@D)/pass_$$pass.txt && break; \
	done; \
	ECO_FROM=$$from ECO_OUT=$(@D) ECO_PASS=finish $(SLOW_SESSION) -log $(@D)/route_finish.log \
		$(FLOW_DIR)/eco_route.tcl > /dev/null || { tail -20 $(@D)/route_finish.log; exit 1; }
	@cat $(@D)/route.txt
	@echo "eco: routed $$(date +%T)"
endef

$(ECO_DIR)/route/$(DESIGN_TOP).odb: $(ECO_DIR)/fast/$(DESIGN_TOP).odb
	$(eco_route_passes)

# Repair the slow corner once more from the routed ECO's own extraction, since nets that the passes rerouted can
# come out longer than their estimates (20 pins of run e5 at up to 1.359 ns), and route what that changed. The
# margin is 10%, as the parasitics are extracted now.
$(call eco_spefs,$(ECO_DIR)/route) &: $(ECO_DIR)/route/$(DESIGN_TOP).odb
	EXTRACT_DB=$< EXTRACT_DIR=$(ECO_DIR)/route CORNERS=slow $(BACKEND_OPENROAD) -log $(ECO_DIR)/route/extract.log \
		$(FLOW_DIR)/eco_extract.tcl

$(ECO_DIR)/post/$(DESIGN_TOP).odb: $(call eco_spefs,$(ECO_DIR)/route)
	@mkdir -p $(@D)
	$(ECO_SESSION) ECO_FROM=$(ECO_DIR)/route/$(DESIGN_TOP).odb ECO_SPEF=$(ECO_DIR)/route/$(DESIGN_TOP).ss_100C_1v60.spef \
		ECO_SLEW_MARGIN=10 $(SLOW_SESSION) -log $(ECO_DIR)/post.log $(FLOW_DIR)/eco.tcl

$(ECO_FINAL)/$(DESIGN_TOP).odb: $(ECO_DIR)/post/$(DESIGN_TOP).odb
	$(eco_route_passes)

$(call eco_spefs,$(ECO_FINAL)) &: $(ECO_FINAL)/$(DESIGN_TOP).odb
	EXTRACT_DB=$< EXTRACT_DIR=$(ECO_FINAL) CORNERS=slow $(BACKEND_OPENROAD) -log $(ECO_DIR)/extract.log \
		$(FLOW_DIR)/eco_extract.tcl

# Verify the routed ECO on its own extraction, and repair, route and extract again while a figure misses its limit.
# A miss that is left after the last round goes into verify.txt and the summary, and does not stop make.
ECO_VERIFY_DIR = $(ECO_DIR)/verify
ECO_VERIFY_SDC_DIR ?= $(ECO_SDC_DIR)
ECO_VERIFY_ROUNDS ?= 2
ECO_VERIFY_SLEW_MARGIN ?= 15
ECO_VERIFY_SETUP_MARGIN ?= 0.12
ECO_VERIFY_HOLD_MARGIN ?= 0.010
ECO_VERIFY_SETTINGS = ECO_VERIFY_ROUNDS=$(ECO_VERIFY_ROUNDS) ECO_VERIFY_SLEW_MARGIN=$(ECO_VERIFY_SLEW_MARGIN) \
	ECO_VERIFY_SETUP_MARGIN=$(ECO_VERIFY_SETUP_MARGIN) ECO_VERIFY_HOLD_MARGIN=$(ECO_VERIFY_HOLD_MARGIN) ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) \
	ECO_MOVED_LIMIT_PCT=$(ECO_MOVED_LIMIT_PCT) HOLD_AREA_LIMIT_PCT=$(HOLD_AREA_LIMIT_PCT)

$(ECO_VERIFY_DIR)/inputs.sha: $(addprefix $(ECO_VERIFY_SDC_DIR)/,func.sdc shift.sdc limits.txt) FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(filter-out FORCE,$^) $(addprefix $(FLOW_DIR)/,eco_verify.tcl eco_report.tcl eco.tcl eco_route.tcl net_opens.py \
		eco_extract.tcl spef_keep.py) scripts/check_eco.tcl scripts/check_hold_area.tcl $(BACKEND_INPUTS) -- \
		THREADS=$(THREADS) "DONT_USE=$(DONT_USE)" $(ECO_VERIFY_SETTINGS)

# A round's layout replaces the one in $(ECO_FINAL), where sign-off and the views read it. Copy the parasitics after
# the database and verify.txt last, so that neither the extraction nor this rule is made again.
$(ECO_DIR)/verify.txt: $(ECO_VERIFY_DIR)/inputs.sha $(call eco_spefs,$(ECO_FINAL))
	rm -f $@
	ECO_VERIFY_FROM=$(ECO_FINAL) ECO_VERIFY_DIR=$(ECO_VERIFY_DIR) ECO_VERIFY_SDC_DIR=$(ECO_VERIFY_SDC_DIR) \
		ECO_BASE_DB=$(ECO_BASE)/$(DESIGN_TOP).odb $(ECO_VERIFY_SETTINGS) $(FLOW_ENV) FAST_CELL_LIB=$(FAST_CELL_LIB) \
		QT_QPA_PLATFORM=offscreen tclsh $(FLOW_DIR)/eco_verify.tcl
	@layout=$$(sed -n 's/^eco verify: layout //p' $(ECO_VERIFY_DIR)/verify.txt); \
	if [ -z "$$layout" ]; then echo "eco: no layout named in $(ECO_VERIFY_DIR)/verify.txt"; exit 1; fi; \
	if [ "$$layout" != "$(ECO_FINAL)" ]; then \
		echo "eco: $$layout replaces the layout in $(ECO_FINAL)"; \
		cp $$layout/$(DESIGN_TOP).odb $$layout/$(DESIGN_TOP).def $$layout/route.txt $(ECO_FINAL)/ && \
		cp $(call eco_spefs,$$layout) $(ECO_FINAL)/ || exit 1; \
	fi
	cp $(ECO_VERIFY_DIR)/verify.txt $@

# Stamp the layout that the verify step leaves, so that what reads it is made again only when a round replaced it
$(ECO_VERIFY_DIR)/layout.sha: $(ECO_DIR)/verify.txt FORCE
	@$(STAMP) $@ $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_FINAL)/$(DESIGN_TOP).def $(call eco_spefs,$(ECO_FINAL))

$(ECO_FINAL)/$(DESIGN_TOP).gds: $(ECO_VERIFY_DIR)/layout.sha

# Time both modes at each corner, one session each, on the base and on the ECO
ECO_MODE_CORNERS = $(foreach mode,func shift,$(foreach corner,$(ECO_CORNERS),$(mode)_$(corner)))
ECO_BEFORE = $(foreach run,$(ECO_MODE_CORNERS),$(ECO_DIR)/before/$(run).tsv)
ECO_AFTER = $(foreach run,$(ECO_MODE_CORNERS),$(ECO_DIR)/after/$(run).tsv)
eco_mode = $(firstword $(subst _, ,$*))
eco_corner = $(patsubst $(eco_mode)_%,%,$*)
eco_report = REPORT_DB=$1 REPORT_SPEF=$2/$(DESIGN_TOP).$(eco_corner).spef REPORT_MODE=$(eco_mode) \
	REPORT_SDC=$(ECO_SDC_DIR)/$(eco_mode).sdc REPORT_FILE=$@ CORNERS=$(call eco_role,$(eco_corner)) \
	$(BACKEND_OPENROAD) -log $(@D)/$*.log $(FLOW_DIR)/eco_report.tcl > /dev/null

$(ECO_DIR)/report.sha: $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(FLOW_DIR)/eco_report.tcl $(BACKEND_INPUTS) -- THREADS=$(THREADS)

$(ECO_DIR)/before/%.tsv: $(call eco_spefs,$(ECO_DIR)/base) $(ECO_DIR)/report.sha
	@mkdir -p $(@D)
	$(call eco_report,$(ECO_BASE)/$(DESIGN_TOP).odb,$(ECO_DIR)/base)

$(ECO_DIR)/after/%.tsv: $(ECO_VERIFY_DIR)/layout.sha $(ECO_DIR)/report.sha
	@mkdir -p $(@D)
	$(call eco_report,$(ECO_FINAL)/$(DESIGN_TOP).odb,$(ECO_FINAL))

# Write both tables and the verify outcome into the summary
eco-report: $(ECO_BEFORE) $(ECO_AFTER) $(ECO_DIR)/verify.txt
	@{ for side in before after; do \
		echo "eco: $$side"; head -1 $(firstword $(ECO_BEFORE)); \
		for run in $(ECO_MODE_CORNERS); do tail -1 $(ECO_DIR)/$$side/$$run.tsv; done; \
	done; grep "^eco verify: " $(ECO_DIR)/verify.txt; } | tee $(ECO_DIR)/summary.txt

# Hold the ECO to what the sign-off configuration cannot state: moved cells, macros, pass-through registers and
# the clock tree, against the base
CHECK_ECO = $(FLOW_ENV) openroad -exit -no_init -no_splash -threads $(THREADS) scripts/check_eco.tcl
eco-check: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	ECO_BASE_DB=$(ECO_BASE)/$(DESIGN_TOP).odb ECO_DB=$< ECO_MOVED_LIMIT_PCT=$(ECO_MOVED_LIMIT_PCT) $(CHECK_ECO)

# The same check must fail on a copy with one macro and 5% of the cells moved
eco-check-bad: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	@mkdir -p $(BUILD)/eco_check_bad
	DAMAGE_FROM=$< DAMAGE_TO=$(BUILD)/eco_check_bad/$(DESIGN_TOP).odb $(FLOW_ENV) \
		openroad -exit -no_init -no_splash -threads $(THREADS) scripts/eco_damage.tcl > $(BUILD)/eco_check_bad/damage.log 2>&1 || { \
		tail -5 $(BUILD)/eco_check_bad/damage.log; exit 1; }
	@grep "^eco_damage" $(BUILD)/eco_check_bad/damage.log
	@if ECO_BASE_DB=$(ECO_BASE)/$(DESIGN_TOP).odb ECO_DB=$(BUILD)/eco_check_bad/$(DESIGN_TOP).odb \
		ECO_MOVED_LIMIT_PCT=$(ECO_MOVED_LIMIT_PCT) $(CHECK_ECO) > $(BUILD)/eco_check_bad/check.log 2>&1; then \
		echo "eco-check-bad: the check passed a moved macro and 5% of the cells moved"; exit 1; fi
	@grep "^FAIL" $(BUILD)/eco_check_bad/check.log
	@grep -q "^FAIL check_eco: macro .* was .* is " $(BUILD)/eco_check_bad/check.log && \
		grep -q "^FAIL check_eco: .* base instances moved, over " $(BUILD)/eco_check_bad/check.log || { \
		echo "eco-check-bad: the check failed for another reason"; exit 1; }
	@echo "eco-check-bad: the check failed on the moved macro and cells, as expected"

# Hold buffer area of the ECO, and its failing twin
eco-hold-area: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	$(MAKE) hold-area HOLD_DB=$<

eco-hold-area-bad: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	$(MAKE) hold-area-bad HOLD_DB=$<

# Open nets of the ECO layout, and the failing twin
eco-opens: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	$(MAKE) opens OPENS_DB=$< OPENS_DIR=$(BUILD)/eco_opens

eco-opens-bad: $(ECO_FINAL)/$(DESIGN_TOP).odb $(ECO_VERIFY_DIR)/layout.sha
	$(MAKE) opens-bad OPENS_DB=$< OPENS_DIR=$(BUILD)/eco_opens

# Sign-off of the ECO, and the project's own checks of it
eco-signoff:
	@mkdir -p $(BUILD)
	flock $(BUILD)/eco.lock $(MAKE) eco $(ECO_FINAL)/$(DESIGN_TOP).gds
	$(MAKE) -k eco-signoff-command eco-signoff-scripts

# The ECO's sign-off command mostly runs once the base's has ended, so it may be given more cores
ECO_SIGNOFF_JOBS ?= $(SIGNOFF_JOBS)
eco-signoff-command:
	signoff run signoff/alyssum_dli_eco.toml --out $(BUILD)/signoff/eco -j $(ECO_SIGNOFF_JOBS) -D build=$(BUILD) \
		-D base=$(ECO_BASE) $(SIGNOFF_FLAGS)

eco-signoff-scripts: eco-check eco-check-bad eco-hold-area eco-hold-area-bad eco-opens eco-opens-bad
