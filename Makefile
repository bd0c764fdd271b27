# ===========================================================================
# Makefile : Lagoon-DDC build, flow and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3

.PHONY: all cases cases-check ci
all: cases

# ---------------------------------------------------------------------------
# Test cases from the reference model
# ---------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# The committed cases must equal what the model generates now
cases-check:
	rm -rf $(BUILD)/cases-check
	$(PYTHON) model/gen_cases.py --out $(BUILD)/cases-check
	for case in $(BUILD)/cases-check/*/; do diff -r "$$case" "tests/cases/$$(basename $$case)" || exit 1; done

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	scripts/ci.sh

# ---------------------------------------------------------------------------
# Flow of each level
# ---------------------------------------------------------------------------
include flow/ddc_tile/rules.mk
include flow/lagoon_ddc/rules.mk
