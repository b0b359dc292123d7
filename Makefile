# Alyssum-DLI build

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
export BUILD THREADS

.PHONY: all test ci ci-checks ci-implementation

all: place

# Run what CI runs: sign-off of the lock, design and bench with mutants, the reference model and the
# four-state check, beside the flow through placement with its own checks and the early sign-off
SIGNOFF_JOBS ?= 6

test: ci

ci:
	$(MAKE) -j2 ci-checks ci-implementation

ci-checks:
	signoff lock
	$(PYTHON) -m pytest -q tests
	$(MAKE) xcheck xcheck-bad
	signoff run signoff/alyssum_dli.toml --only lock,design,bench,mutants --out $(BUILD)/signoff/ci -j $(SIGNOFF_JOBS)

ci-implementation: ci-flow floorplan-check floorplan-check-bad
	signoff run signoff/alyssum_dli.toml --early $(BUILD)/place/alyssum_dli.odb --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include flow/backend.mk
