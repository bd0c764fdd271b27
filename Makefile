# ===========================================================================
# Makefile : Lagoon-DDC build, flow and sign-off targets
# ===========================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3

.PHONY: all cases cases-check ci signoff tile-layout-png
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
include flow/checks.mk
include flow/handoff.mk

# ---------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, then sign-off and own checks
# ---------------------------------------------------------------------------
# The tile is signed off first, since the top's levels check reads its run.
# Both runs are recorded in runs/signoff.csv.
signoff:
	$(MAKE) --no-print-directory tile-eco
	$(MAKE) --no-print-directory tile-abstract
	$(MAKE) --no-print-directory tile-signoff SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory top-eco
	$(MAKE) --no-print-directory top-signoff SIGNOFF_ARGS=--record
	$(MAKE) --no-print-directory checks

# Small picture of the routed tile for the README, from the flow's own
# routing image of the final stage (ImageMagick)
tile-layout-png:
	convert $(BUILD)/ddc_tile/reports/asap7/ddc_tile/eco/final_routing.webp.png \
	  -resize 640x -strip -colors 128 doc/tile_layout.png
