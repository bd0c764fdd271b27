# ===========================================================================
# rules.mk : the 1.2 GHz speed grade of both levels
# ===========================================================================

# The grade runs the levels' own rules with its settings, SDCs and work
# folders. The 1.125 GHz grade's inputs, hashes and results are not read
# or written. The power and area recovery of the 1.125 GHz grade runs the
# same rules with GRADE=lp (make signoff-lp), from flow/grade_lp.
GRADE             ?= 1200
GRADE_PERIOD_1200  = 833
GRADE_PERIOD_lp    = 889
GRADE_PERIOD      ?= $(GRADE_PERIOD_$(GRADE))
GRADE_DIR          = flow/grade_$(GRADE)
GRADE_WORK         = $(BUILD)/grade_$(GRADE)
GRADE_SOURCE       = $(GRADE_WORK)/src
GRADE_CHECKS       = $(BUILD)/checks/grade_$(GRADE)
GRADE_HANDOFF      = $(BUILD)/handoff_$(GRADE)
GRADE_STEPS        = $(BUILD)/steps_$(GRADE)
GRADE_SPARES       = $(GRADE_WORK)/spares

# The grade's own rules, and the steps that it adds to signoff-$(GRADE)
GRADE_EXTRA_STEPS  =
GRADE_TILE_OWN     =
GRADE_TOP_OWN      =
include $(GRADE_DIR)/grade.mk

.PHONY: grade-files grade-files-check grade-source

# ---------------------------------------------------------------------------
# Generated inputs and the patched copy of the sources
# ---------------------------------------------------------------------------
grade-files:
	$(PYTHON) scripts/grade_files.py --period $(GRADE_PERIOD) --grade $(GRADE)

grade-files-check:
	$(PYTHON) scripts/grade_files.py --period $(GRADE_PERIOD) --grade $(GRADE) --check

# Release 1.3's function: the REC_HIGH and REC_STALL patches, the grade's
# own, then the repairs of the record FIFO and the fabric side that both
# grades share. The copy is made again only when a source or patch
# changes, so that steps side by side can all ask for it.
GRADE_PATCHES      = $(sort $(wildcard eco/rec_high/*.patch)) $(sort $(wildcard eco/rec_stall/*.patch)) \
                     $(sort $(wildcard $(GRADE_DIR)/*.patch)) $(sort $(wildcard flow/repair/*.patch))
GRADE_ORIGINALS    = $(sort $(shell find rtl model tb tests -type f -not -name '*.pyc'))

grade-source: $(GRADE_SOURCE)/.complete

$(GRADE_WORK)/stamps/source: FORCE $(GRADE_PATCHES) $(GRADE_ORIGINALS)
	$(stamp)
$(GRADE_SOURCE)/.complete: $(GRADE_WORK)/stamps/source
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r rtl model tb tests $(GRADE_SOURCE)/
	for patch in $(GRADE_PATCHES); do \
	  patch -s -d $(GRADE_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
GRADE_TILE_WORK    = $(abspath $(BUILD))/ddc_tile_$(GRADE)
GRADE_TILE_RESULTS = $(GRADE_TILE_WORK)/results/asap7/ddc_tile
GRADE_TILE_ODB     = $(GRADE_TILE_RESULTS)/eco/6_final.odb
GRADE_TILE_VIEWS   = $(GRADE_TILE_WORK)/abstract
GRADE_TILE_RTL     = $(GRADE_SOURCE)/rtl/ddc_pkg.sv $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(sort $(wildcard rtl/tile/*.sv))) \
                     flow/ddc_tile/clock_gate_icg.sv
GRADE_TILE_EXTRA   = base/3_5_place_dp.odb:flow/spares/place.tcl base/3_5_place_dp.odb:eco/spares/groups.json \
                     $(GRADE_TILE_OWN)
GRADE_TILE         = TILE_CONFIG=$(abspath flow/ddc_tile_$(GRADE)/config.mk) TILE_WORK=$(GRADE_TILE_WORK) \
                     TILE_SDC_INPUT=constraints/ddc_tile_$(GRADE).sdc TILE_SIGNOFF_NAME=ddc_tile_$(GRADE) \
                     TILE_RTL='$(GRADE_TILE_RTL)' TILE_EXTRA_INPUTS='$(GRADE_TILE_EXTRA)' \
                     TILE_ECO_SCRIPT=flow/ddc_tile_$(GRADE)/eco.tcl

# Any target of the tile's rules, such as grade-tile-place or grade-tile-eco
grade-tile-%: grade-source
	$(MAKE) --no-print-directory tile-$* $(GRADE_TILE)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
GRADE_TOP_WORK     = $(BUILD)/lagoon_ddc_$(GRADE)
GRADE_TOP_ODB      = $(GRADE_TOP_WORK)/results/asap7/lagoon_ddc/eco/6_final.odb
GRADE_TOP_RESTART  = --config flow/lagoon_ddc_$(GRADE)/config.mk --sdc constraints/lagoon_ddc_$(GRADE).sdc \
                     --source-root $(abspath $(GRADE_SOURCE)) \
                     --extra base/3_5_place_dp.odb=flow/spares/place.tcl --extra base/3_5_place_dp.odb=eco/spares/groups.json \
                     $(GRADE_TOP_OWN)
GRADE_VIEWS        = TOP_TILE_VIEWS=$(GRADE_TILE_VIEWS) TOP_TILE_GDS=$(GRADE_TILE_RESULTS)/eco/6_final.gds
GRADE_TOP_ECO     ?= flow/lagoon_ddc/eco.tcl
GRADE_TOP          = TOP_CONFIG=flow/lagoon_ddc_$(GRADE)/config.mk TOP_WORK=$(GRADE_TOP_WORK) \
                     TOP_SIGNOFF_NAME=lagoon_ddc_$(GRADE) TOP_RESTART_ARGS='$(GRADE_TOP_RESTART)' $(GRADE_VIEWS) \
                     TOP_ECO_SCRIPT=$(GRADE_TOP_ECO)

grade-top-%: grade-source
	$(MAKE) --no-print-directory top-$* $(GRADE_TOP)

# ---------------------------------------------------------------------------
# The project's checks on both levels
# ---------------------------------------------------------------------------
.PHONY: grade-scan-tile grade-scan-sim grade-xprop-sim grade-flat-timing grade-level-targets grade-clock-report grade-port-hold \
        grade-spare-reports grade-handoff

grade-scan-tile:
	$(PYTHON) scripts/scan_sim.py ddc_tile --odb $(GRADE_TILE_ODB) --work $(GRADE_CHECKS)/scan_sim_tile --spare-prefix spare_

grade-scan-sim:
	$(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(GRADE_TOP_ODB) --tile-odb $(GRADE_TILE_ODB) \
	  --work $(GRADE_CHECKS)/scan_sim_top --spare-prefix spare_

grade-xprop-sim: grade-source
	XPROP_RTL=$(GRADE_SOURCE)/rtl XPROP_WORK=$(GRADE_CHECKS)/xprop_sim scripts/xprop_sim.sh

grade-flat-timing:
	FLAT_TOP_ODB=$(abspath $(GRADE_TOP_ODB)) FLAT_TILE_ODB=$(GRADE_TILE_ODB) FLAT_SDC=$(abspath constraints/lagoon_ddc_$(GRADE).sdc) \
	  FLAT_WORK=$(abspath $(GRADE_CHECKS))/flat_timing $(GRADE_VIEWS) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

grade-level-targets:
	LEVEL_TOP_ODB=$(abspath $(GRADE_TOP_ODB)) LEVEL_TILE_ODB=$(GRADE_TILE_ODB) \
	  LEVEL_TILE_SYNTH_ODB=$(GRADE_TILE_RESULTS)/base/1_synth.odb $(CHECKS_OPENROAD) scripts/level_targets.tcl

grade-clock-report:
	$(MAKE) --no-print-directory top-clock-report $(GRADE_TOP) TOP_CORES=2

grade-port-hold:
	$(MAKE) --no-print-directory top-port-hold $(GRADE_TOP) TOP_CORES=2

grade-spare-reports:
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(GRADE_TILE_ODB) SPARE_LEVEL=ddc_tile SPARE_WORK=$(GRADE_SPARES)
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(GRADE_TOP_ODB) SPARE_LEVEL=lagoon_ddc SPARE_WORK=$(GRADE_SPARES)

grade-handoff:
	rm -rf $(GRADE_HANDOFF) && mkdir -p $(GRADE_HANDOFF)
	$(MAKE) --no-print-directory handoff-tile handoff-top handoff-list HANDOFF_DIR=$(GRADE_HANDOFF) \
	  HANDOFF_TILE_ODB=$(GRADE_TILE_ODB) HANDOFF_TOP_ODB=$(GRADE_TOP_ODB) $(GRADE_TILE) $(GRADE_TOP)
	cp $(GRADE_SPARES)/ddc_tile_spares.csv $(GRADE_HANDOFF)/ddc_tile/ddc_tile_spares.csv
	cp $(GRADE_SPARES)/lagoon_ddc_spares.csv $(GRADE_HANDOFF)/lagoon_ddc/lagoon_ddc_spares.csv

# ---------------------------------------------------------------------------
# Both levels from a clean checkout, then sign-off and the checks
# ---------------------------------------------------------------------------
# The steps and their threads follow make signoff. Each step's time and
# peak memory go to steps_1200/steps.txt.
grade_step         = scripts/step.sh $(GRADE_STEPS) $(1) $(MAKE) --no-print-directory -j1 -S $(2)

.PHONY: signoff-$(GRADE) grade-steps step-grade-source step-grade-tile-flow step-grade-top-synth step-grade-xprop \
        step-grade-tile-views step-grade-tile-signoff step-grade-tile-scan step-grade-top-flow step-grade-top-signoff \
        step-grade-scan step-grade-scan-in step-grade-levels step-grade-clock step-grade-hold step-grade-flat step-grade-spares \
        step-grade-handoff

signoff-$(GRADE):
	@rm -rf $(GRADE_STEPS) && mkdir -p $(GRADE_STEPS)
	@scripts/memory_watch.sh $(GRADE_STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j 4 grade-steps; status=$$?; \
	kill $$watcher; cat $(GRADE_STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff-$(GRADE): peak memory in use %.1f GB\n", peak / 1024}' $(GRADE_STEPS)/memory.txt; \
	exit $$status

grade-steps: step-grade-xprop step-grade-tile-scan step-grade-scan step-grade-levels step-grade-clock step-grade-hold \
             step-grade-flat step-grade-spares step-grade-handoff $(GRADE_EXTRA_STEPS)

step-grade-source:
	$(call grade_step,grade-source,grade-source grade-files-check)
step-grade-xprop: step-grade-source
	$(call grade_step,grade-xprop-sim,grade-xprop-sim)
step-grade-tile-flow: step-grade-source
	$(call grade_step,grade-tile-flow,tile-eco $(GRADE_TILE) TILE_CORES=12)
step-grade-top-synth: step-grade-source
	$(call grade_step,grade-top-synth,top-synth $(GRADE_TOP) TOP_CORES=2)
step-grade-tile-views: step-grade-tile-flow
	$(call grade_step,grade-tile-views,tile-abstract $(GRADE_TILE) TILE_CORES=8 TILE_BUILT=1)
step-grade-tile-signoff: step-grade-tile-flow
	$(call grade_step,grade-tile-signoff,tile-signoff $(GRADE_TILE) TILE_BUILT=1 TILE_SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record)
step-grade-tile-scan: step-grade-tile-flow
	$(call grade_step,grade-tile-scan-sim,grade-scan-tile)
step-grade-top-flow: step-grade-top-synth step-grade-tile-views
	$(call grade_step,grade-top-flow,top-eco $(GRADE_TOP) TOP_CORES=12)
step-grade-top-signoff: step-grade-top-flow step-grade-tile-signoff
	$(call grade_step,grade-top-signoff,top-signoff $(GRADE_TOP) TOP_BUILT=1 TOP_CORES=12 SIGNOFF_ARGS=--record)
step-grade-scan: step-grade-top-flow
	$(call grade_step,grade-scan-sim,grade-scan-sim)
step-grade-levels: step-grade-top-flow
	$(call grade_step,grade-level-targets,grade-level-targets)
step-grade-clock: step-grade-top-flow
	$(call grade_step,grade-clock-report,grade-clock-report)
step-grade-hold: step-grade-top-flow
	$(call grade_step,grade-port-hold,grade-port-hold)
step-grade-spares: step-grade-top-flow
	$(call grade_step,grade-spare-reports,grade-spare-reports)
step-grade-scan-in: step-grade-top-flow
	$(call grade_step,grade-scan-in-fanout,grade-scan-in-fanout grade-scan-in-fanout-selftest)
step-grade-flat: step-grade-top-signoff
	$(call grade_step,grade-flat-timing,grade-flat-timing)
step-grade-handoff: step-grade-top-signoff step-grade-spares
	$(call grade_step,grade-handoff,grade-handoff)

# ---------------------------------------------------------------------------
# The 1.125 GHz grade reads the same inputs
# ---------------------------------------------------------------------------
# Stage hashes of both levels computed from this checkout against a build
# folder of the 1.125 GHz grade, and the ECO stages' inputs against the
# commit that built it. The self-test changes one stored hash in a copy.
GRADE_REFERENCE    ?= $(BUILD)
GRADE_REFERENCE_COMMIT ?= 0b64830

.PHONY: grade-base-unchanged grade-base-unchanged-selftest

grade-base-unchanged:
	scripts/base_unchanged.sh $(GRADE_REFERENCE) $(GRADE_REFERENCE_COMMIT) $(GRADE_CHECKS)/base_unchanged

grade-base-unchanged-selftest:
	rm -rf $(GRADE_CHECKS)/base_bad && mkdir -p $(GRADE_CHECKS)/base_bad/ddc_tile $(GRADE_CHECKS)/base_bad/lagoon_ddc
	cp -r $(GRADE_REFERENCE)/ddc_tile/hashes $(GRADE_CHECKS)/base_bad/ddc_tile/
	cp -r $(GRADE_REFERENCE)/lagoon_ddc/hashes $(GRADE_CHECKS)/base_bad/lagoon_ddc/
	ln -s $(abspath $(GRADE_REFERENCE))/ddc_tile/abstract $(GRADE_CHECKS)/base_bad/ddc_tile/abstract
	ln -s $(abspath $(GRADE_REFERENCE))/ddc_tile/results $(GRADE_CHECKS)/base_bad/ddc_tile/results
	echo 0000 > $(GRADE_CHECKS)/base_bad/lagoon_ddc/hashes/base_4_1_cts.odb.sha256
	@if scripts/base_unchanged.sh $(GRADE_CHECKS)/base_bad $(GRADE_REFERENCE_COMMIT) $(GRADE_CHECKS)/base_bad/scratch \
	    > $(GRADE_CHECKS)/base_bad/check.log 2>&1; then \
	  echo "grade-base-unchanged-selftest: a changed stage hash passed"; exit 1; fi
	@grep "^MISS  top stage hashes differ" $(GRADE_CHECKS)/base_bad/check.log
	@echo "grade-base-unchanged-selftest: the changed hash was found"

# ---------------------------------------------------------------------------
# Starting gap
# ---------------------------------------------------------------------------
# Release 1.2's tile and release 1.3's top, as signed off, timed with the
# grade's SDCs and sign-off's parasitics. The build folder must hold those
# sign-off runs. The self-test gives a missing SPEF.
GRADE_PROBE_BUILD  ?= $(BUILD)

.PHONY: grade-probe grade-probe-selftest

grade-probe:
	$(PYTHON) scripts/probes/grade_probe.py --build $(GRADE_PROBE_BUILD) --work $(GRADE_CHECKS)/probe

grade-probe-selftest:
	@if $(PYTHON) scripts/probes/grade_probe.py --build $(GRADE_PROBE_BUILD) --work $(GRADE_CHECKS)/probe_bad \
	    --spef top:SS=$(GRADE_CHECKS)/probe_bad/absent.spef > $(GRADE_CHECKS)/probe_bad.log 2>&1; then \
	  echo "grade-probe-selftest: the probe passed without the top's SPEF"; exit 1; fi
	@grep "^grade-probe: FAIL, the top spef is missing" $(GRADE_CHECKS)/probe_bad.log
