# ============================================================================
# Makefile: build, test and sign-off targets of isiro-vse
# ============================================================================

SHELL        := /bin/bash
PROJECT_ROOT := $(abspath .)
CONFIG       := signoff/isiro_vse.toml
ECO_CONFIG   := signoff/isiro_vse_eco.toml
FLOW         := $(MAKE) --no-print-directory -f flow/flow.mk
ECO          := $(MAKE) --no-print-directory -f eco/eco.mk
# Extra flags for the whole sign-off runs of make signoff, such as --record
SIGNOFF_FLAGS ?=
RESULTS      := build/flow/results/asap7/isiro_vse/base

.PHONY: all test model-test cases check-cases function vector-fit reset-x overlap formal flow-place early checks \
        eco-test synth place route final signoff views clean

all: test

# ----------------------------------------------------------------------------
# Tests run on every landing
# ----------------------------------------------------------------------------

test: model-test check-cases function vector-fit reset-x overlap formal eco-test flow-place early checks

model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 model/generate_cases.py

# The committed cases must be what the generator writes.
check-cases:
	rm -rf build/cases-check
	python3 model/generate_cases.py --out build/cases-check
	diff -r -x summary.txt -x markers tests/cases build/cases-check

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-function

# The throughput measurement on hop times of 4n and 4.25n plus a constant
vector-fit:
	scripts/run_check.sh vector_fit scripts/check_vector_fit.sh

# Four-state run from reset through a first query (Icarus)
reset-x:
	scripts/run_check.sh reset_x scripts/check_reset_x.sh

# Forbidden insertion overlaps, each reported by its own beam assertion
overlap:
	scripts/run_check.sh overlap scripts/check_overlap.sh

# Proofs that the four surviving mutants change no port behaviour
formal:
	FORMAL_JOBS=4 scripts/run_check.sh formal scripts/prove_mutants.sh

# Release 1.2: the patched model, cases and benches in their copy
eco-test:
	$(ECO) eco-source
	$(ECO) eco-model-test
	$(ECO) eco-check-cases
	$(ECO) router-check-selftest
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff-function-eco

flow-place:
	$(FLOW) place

early:
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

checks:
	$(FLOW) -k checks

# ----------------------------------------------------------------------------
# Implementation
# ----------------------------------------------------------------------------

synth:
	$(FLOW) synth

place:
	$(FLOW) place

route:
	$(FLOW) route

final:
	$(FLOW) final

# The whole sign-off, then every own check on the placed and final databases.
# The views are written and read back first, since sign-off holds the
# committed LEF and Liberty equal to the rebuilt ones. A failed sign-off
# still runs the checks, and fails the target at the end.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory -f flow/views.mk views || status=1; \
	$(MAKE) --no-print-directory -f flow/views.mk views-readback || status=1; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(FLOW) -k checks checks-final || status=1; \
	$(ECO) base-check || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# Release 1.2 on the frozen final database: the patched copy and its
# synthesis, the metal-only ECO, its views, its sign-off and its own checks
.PHONY: signoff-eco
signoff-eco:
	$(ECO) eco-source
	$(ECO) patch-synth
	$(ECO) metal-eco
	status=0; \
	$(ECO) views-eco || status=1; \
	$(ECO) views-eco-readback || status=1; \
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(ECO) -k checks-eco || status=1; \
	exit $$status

# Hand-off views of the final database into build/views (flow/views.mk).
# VIEWS_SOURCE names another results folder, such as the base flow's.
views:
	$(MAKE) --no-print-directory -f flow/views.mk views

clean:
	rm -rf build/*
