# Alyssum-DLI build

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
export BUILD THREADS

.PHONY: all test ci ci-checks

all: place

# Run what CI runs: sign-off of the lock, design and bench with mutants, the reference model, the
# four-state check, and the flow through placement with its own checks and the early sign-off
test: ci

ci: ci-checks ci-flow floorplan-check floorplan-check-bad
	signoff run signoff/alyssum_dli.toml --early $(BUILD)/place/alyssum_dli.odb --out $(BUILD)/signoff/early -j $(THREADS)

ci-checks:
	signoff lock
	$(PYTHON) -m pytest -q tests
	$(MAKE) xcheck xcheck-bad
	signoff run signoff/alyssum_dli.toml --only lock,design,bench --out $(BUILD)/signoff/ci -j $(THREADS)

include flow/flow.mk
include tb/tb.mk
include model/model.mk
include scripts/checks.mk
include flow/backend.mk
