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
# An ECO stage depends on a stamp that scripts/stamp.sh rewrites only when
# the content of the stage's inputs or its settings change
stamp         = @scripts/stamp.sh $@ $(filter-out FORCE,$^)
.PHONY: FORCE
FORCE:

include flow/ddc_tile/rules.mk
include flow/lagoon_ddc/rules.mk
include flow/checks.mk
include flow/handoff.mk
include eco/rec_high/rules.mk
include eco/spares/rules.mk
include eco/spares/report.mk
include eco/rec_stall/rules.mk
include flow/spares/rules.mk
# The power and area recovery runs the grade's rules with GRADE=lp: make
# signoff-lp, make lp-TARGET, or make GRADE=lp grade-TARGET for any step
ifneq ($(GRADE),lp)
.PHONY: signoff-lp
signoff-lp:
	$(MAKE) --no-print-directory GRADE=lp $@
lp-%:
	$(MAKE) --no-print-directory GRADE=lp $@
endif
include flow/grade_1200/rules.mk

# ---------------------------------------------------------------------------
# Both levels from a clean checkout to GDS, then sign-off and own checks
# ---------------------------------------------------------------------------
# Steps that share no build folder and read none of each other's results
# run side by side, each with a pinned thread count: the top's synthesis
# and the four-state simulation beside the tile's flow, the tile's sign-off
# and scan simulation beside the top's flow, and the top's checks beside
# its sign-off. Flat timing and the hand-off views read sign-off's
# extraction, so they come last. The tile is signed off before the top,
# whose levels check reads its run. Both runs are recorded in
# runs/signoff.csv. build/steps/steps.txt gives each step's time and peak
# memory, and memory.txt the machine's memory in use. The top's flow, on
# the serial path, runs on 12 threads: the tile's sign-off (4 jobs) shares
# the machine with it for its first quarter hour only. Inside a step, make
# runs one job at a time and stops at the first error (-j1 -S), so that a
# step does the same work in the same order as alone. Every call of the
# flow's own Makefile is -j1 besides (TILE_ORFS, TOP_ORFS): its floorplan
# step writes 2_1_floorplan.sdc without a rule, so a parallel make asks for
# that file before the floorplan has run.
SIGNOFF_JOBS  ?= 4
STEPS         := $(BUILD)/steps
step           = scripts/step.sh $(STEPS) $(1) $(MAKE) --no-print-directory -j1 -S $(2)

.PHONY: step-tile-flow step-top-synth step-xprop step-tile-views step-tile-signoff step-tile-scan \
        step-top-flow step-top-signoff step-top-scan step-top-levels step-top-clock step-top-hold step-flat-timing \
        step-handoff signoff-steps

signoff:
	@rm -rf $(STEPS) && mkdir -p $(STEPS)
	@scripts/memory_watch.sh $(STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps; status=$$?; \
	kill $$watcher; cat $(STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff: peak memory in use %.1f GB\n", peak / 1024}' $(STEPS)/memory.txt; \
	exit $$status

signoff-steps: step-xprop step-tile-scan step-top-scan step-top-levels step-top-clock step-top-hold step-flat-timing step-handoff

step-tile-flow:
	$(call step,tile-flow,tile-eco TILE_CORES=12)
step-top-synth:
	$(call step,top-synth,top-synth TOP_CORES=10)
step-xprop:
	$(call step,xprop-sim,checks-xprop-sim)

step-tile-views: step-tile-flow
	$(call step,tile-views,tile-abstract TILE_CORES=8 TILE_BUILT=1)
step-tile-signoff: step-tile-flow
	$(call step,tile-signoff,tile-signoff TILE_BUILT=1 TILE_SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record)
step-tile-scan: step-tile-flow
	$(call step,tile-scan-sim,checks-scan-sim SCAN_LEVELS=ddc_tile)

step-top-flow: step-top-synth step-tile-views
	$(call step,top-flow,top-eco TOP_CORES=12)
step-top-signoff: step-top-flow step-tile-signoff
	$(call step,top-signoff,top-signoff TOP_BUILT=1 TOP_CORES=12 SIGNOFF_ARGS=--record)
step-top-scan: step-top-flow
	$(call step,top-scan-sim,checks-scan-sim SCAN_LEVELS=lagoon_ddc)
step-top-levels: step-top-flow
	$(call step,level-targets,checks-level-targets)
step-top-clock: step-top-flow
	$(call step,clock-report,top-clock-report TOP_CORES=2)
step-top-hold: step-top-flow
	$(call step,port-hold,top-port-hold TOP_CORES=2)

step-flat-timing: step-top-signoff
	$(call step,flat-timing,checks-flat-timing)
step-handoff: step-top-signoff
	$(call step,handoff,handoff)

# Small picture of the routed tile for the release notes, from the flow's own
# routing image of the final stage (ImageMagick)
tile-layout-png:
	convert $(BUILD)/ddc_tile/reports/asap7/ddc_tile/eco/final_routing.webp.png \
	  -resize 640x -strip -colors 128 doc/tile_layout.png
