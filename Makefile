# Alyssum-DLI build

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
export BUILD THREADS

.PHONY: all test ci ci-checks ci-implementation signoff signoff-command signoff-scripts signoff-scan

all: place

# Run what CI runs: sign-off of the lock, design and bench with mutants and coverage, the reference model and the
# four-state check, beside the flow through placement with its own checks and the early sign-off
SIGNOFF_JOBS ?= 6

test: ci

ci:
	$(MAKE) -j2 ci-checks ci-implementation

ci-checks:
	signoff lock
	$(PYTHON) -m pytest -q tests
	$(MAKE) xcheck xcheck-bad
	signoff run signoff/alyssum_dli.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci -j $(SIGNOFF_JOBS)

ci-implementation: ci-flow floorplan-check floorplan-check-bad scan-check scan-check-bad
	signoff run signoff/alyssum_dli.toml --early $(BUILD)/place/alyssum_dli.odb --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

# Rebuild every result to GDS and the hand-off views, run the sign-off command in full, then the project's own
# checks of what it does not measure: floorplan and outline, skew per domain, hold buffer area and scan. Then build
# the ECO revision on the routed base, sign it off with its own configuration and checks, and write its views.
signoff:
	$(MAKE) views
	$(MAKE) -k signoff-command signoff-scripts signoff-scan eco-signoff views-eco

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run. The command refuses --release beside --record, so the
# release bars take a run of their own once the record is written.
signoff-command:
	signoff run signoff/alyssum_dli.toml --out $(BUILD)/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-scripts: floorplan-final check-skew-fix check-skew-bad hold-area hold-area-bad views-sdc-bad fix-verify-bad \
	opens opens-bad

signoff-scan:
	$(MAKE) -k scan-check scan-check-bad scan-sim scan-sim-bad SCAN_DB=$(BUILD)/final/$(DESIGN_TOP).odb

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include flow/backend.mk
include flow/eco.mk
include scripts/scan.mk
