# ===========================================================================
# Makefile : Lagoon-DDC build, flow and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3

.PHONY: all cases
all: cases

# ---------------------------------------------------------------------------
# Test cases from the reference model
# ---------------------------------------------------------------------------
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

# ---------------------------------------------------------------------------
# Flow of each level
# ---------------------------------------------------------------------------
include flow/ddc_tile/rules.mk
include flow/lagoon_ddc/rules.mk
