# ===========================================================================
# checks.mk : the project's own checks beside sign-off
# ===========================================================================

CHECKS_MAKEFILE     := $(lastword $(MAKEFILE_LIST))
CHECKS_WORK         := $(BUILD)/checks
CHECKS_BAD          := $(CHECKS_WORK)/bad
CHECKS_TILE_RESULTS := $(BUILD)/ddc_tile/results/asap7/ddc_tile/base
CHECKS_TOP_RESULTS  := $(BUILD)/lagoon_ddc/results/asap7/lagoon_ddc/base
CHECKS_OPENROAD      = openroad -exit -no_init -no_splash -threads 1

.PHONY: checks checks-scan-sim checks-xprop-sim checks-flat-timing checks-level-targets checks-selftest

# Every check runs, and the target fails if one of them does
checks:
	@failed=0; \
	for check in scan-sim xprop-sim flat-timing level-targets; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) BUILD=$(BUILD) PYTHON=$(PYTHON) checks-$$check \
	    || failed=$$((failed + 1)); \
	done; \
	echo "checks: $$failed of 4 failed"; [ $$failed = 0 ]

# ---------------------------------------------------------------------------
# Checks on the latest database of each level
# ---------------------------------------------------------------------------
SCAN_LEVELS ?= ddc_tile lagoon_ddc
checks-scan-sim:
	for level in $(SCAN_LEVELS); do $(PYTHON) scripts/scan_sim.py $$level || exit 1; done

checks-xprop-sim:
	scripts/xprop_sim.sh

checks-flat-timing:
	sta -no_init -no_splash -exit scripts/flat_timing.tcl

checks-level-targets:
	$(CHECKS_OPENROAD) scripts/level_targets.tcl

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each check must fail on its bad input, for the reason given. The copies
# are made from the placed databases.
checks-selftest:
	@mkdir -p $(CHECKS_BAD)
	@SCAN_BAD_SOURCE=$(abspath $(CHECKS_TILE_RESULTS))/3_place.odb SCAN_BAD_ODB=$(abspath $(CHECKS_BAD))/scan_cut_enable.odb \
	  $(CHECKS_OPENROAD) tests/cases/scan_sim_bad/cut_enable.tcl > $(CHECKS_BAD)/scan_cut_enable.log 2>&1
	@if $(PYTHON) scripts/scan_sim.py ddc_tile --odb $(CHECKS_BAD)/scan_cut_enable.odb --work $(CHECKS_BAD)/scan_sim \
	    > $(CHECKS_BAD)/scan_sim.log 2>&1; then \
	  echo "checks-selftest: scan-sim passed a chain with one SE tied low"; exit 1; fi
	@grep "^scan-sim ddc_tile: FAIL, 1 of 2 chains do not shift" $(CHECKS_BAD)/scan_sim.log

	@if XPROP_WORK=$(CHECKS_BAD)/xprop_sim scripts/xprop_sim.sh tests/cases/xprop_sim_bad/queue_count_reset.patch \
	    > $(CHECKS_BAD)/xprop_sim.log 2>&1; then \
	  echo "checks-selftest: xprop-sim passed a FIFO count without reset"; exit 1; fi
	@grep "^xprop-sim: rec_valid is x" $(CHECKS_BAD)/xprop_sim.log | head -n 1
	@grep "^xprop-sim: FAIL" $(CHECKS_BAD)/xprop_sim.log

	@tclsh tests/cases/flat_timing_bad/drop_net.tcl $(BUILD)/ddc_tile/results/asap7/ddc_tile/eco/6_final.spef $(CHECKS_BAD)/flat_spef/SS.spef
	@tclsh tests/cases/flat_timing_bad/optimistic_view.tcl $(BUILD)/ddc_tile/abstract $(CHECKS_BAD)/flat_views
	@if FLAT_MODES=func FLAT_CORNERS=SS FLAT_EXTRA_SDC=$(abspath tests/cases/flat_timing_bad/late_capture.sdc) \
	    FLAT_TILE_PARASITICS=$(abspath $(CHECKS_BAD))/flat_spef FLAT_WORK=$(abspath $(CHECKS_BAD))/flat_timing \
	    TOP_TILE_VIEWS=$(abspath $(CHECKS_BAD))/flat_views \
	    sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_BAD)/flat_timing.log 2>&1; then \
	  echo "checks-selftest: flat-timing passed a negative setup slack, a net without parasitics and an optimistic view"; exit 1; fi
	@grep "^MISS  func SS setup slack is -" $(CHECKS_BAD)/flat_timing.log
	@grep "^MISS  flat_func_SS: 8 loaded drivers have no parasitics" $(CHECKS_BAD)/flat_timing.log
	@grep -m 1 "^MISS  func SS setup: the view is [0-9.]* ps optimistic at u_tile_[0-7]/col_eval " $(CHECKS_BAD)/flat_timing.log

	@LEVEL_TILE_ODB=$(CHECKS_TILE_RESULTS)/3_place.odb LEVEL_TOP_ODB=$(CHECKS_TOP_RESULTS)/3_place.odb \
	  LEVEL_BAD_TILE=$(CHECKS_BAD)/level_tile.odb LEVEL_BAD_TOP=$(CHECKS_BAD)/level_top.odb \
	  $(CHECKS_OPENROAD) tests/cases/level_targets_bad/make_bad.tcl > $(CHECKS_BAD)/level_make.log 2>&1
	@if LEVEL_TILE_ODB=$(CHECKS_BAD)/level_tile.odb LEVEL_TOP_ODB=$(CHECKS_BAD)/level_top.odb \
	    $(CHECKS_OPENROAD) scripts/level_targets.tcl > $(CHECKS_BAD)/level_targets.log 2>&1; then \
	  echo "checks-selftest: level-targets passed the bad tile and top"; exit 1; fi
	@grep -E "^MISS  (ddc_tile SLVT share|u_tile_4 in the north row is R0|channel of [0-9.]+ um between u_tile_4 and u_tile_5)" $(CHECKS_BAD)/level_targets.log
	@test $$(grep -c -E "^MISS  (ddc_tile SLVT share|u_tile_4 in the north row is R0|channel of [0-9.]+ um between u_tile_4 and u_tile_5)" \
	  $(CHECKS_BAD)/level_targets.log) = 3
	@echo "checks-selftest: every check refused its bad input"

# ---------------------------------------------------------------------------
# Analyses of the signed-off tile
# ---------------------------------------------------------------------------
# Both write their tables into doc/tile_timing.rst. The run and commit are
# those of the signed-off tile, which the scripts check against sign-off's
# own run.
TILE_ANALYSIS_RUN    := lagoon_ddc-10
TILE_ANALYSIS_COMMIT := 57287bb
TILE_ANALYSIS_WORK   := $(CHECKS_WORK)/tile_analysis
TILE_ANALYSIS_BAD    := $(TILE_ANALYSIS_WORK)/bad
TILE_ANALYSIS_ARGS    = --run $(TILE_ANALYSIS_RUN) --commit $(TILE_ANALYSIS_COMMIT)

.PHONY: tile-analysis tile-analysis-selftest

tile-analysis:
	$(PYTHON) scripts/cloning_record.py $(TILE_ANALYSIS_ARGS) --work $(TILE_ANALYSIS_WORK) --doc doc/tile_timing.rst
	$(PYTHON) scripts/loop_stages.py $(TILE_ANALYSIS_ARGS) --work $(TILE_ANALYSIS_WORK) --doc doc/tile_timing.rst

# A missing record, a missing database and a stage whose pattern matches no
# register must each stop the scripts
tile-analysis-selftest:
	@mkdir -p $(TILE_ANALYSIS_BAD)
	@if $(PYTHON) scripts/cloning_record.py $(TILE_ANALYSIS_ARGS) --work $(TILE_ANALYSIS_BAD) --record $(TILE_ANALYSIS_BAD)/clone_record.rpt \
	    > $(TILE_ANALYSIS_BAD)/no_record.log 2>&1; then \
	  echo "tile-analysis-selftest: cloning-record passed without the cloning record"; exit 1; fi
	@grep "^cloning-record: FAIL, the cloning step's record is missing" $(TILE_ANALYSIS_BAD)/no_record.log
	@if $(PYTHON) scripts/loop_stages.py $(TILE_ANALYSIS_ARGS) --work $(TILE_ANALYSIS_BAD) --placed $(TILE_ANALYSIS_BAD)/3_place.odb \
	    > $(TILE_ANALYSIS_BAD)/no_database.log 2>&1; then \
	  echo "tile-analysis-selftest: loop-stages passed without the placed database"; exit 1; fi
	@grep "^loop-stages: FAIL, the placed database is missing" $(TILE_ANALYSIS_BAD)/no_database.log
	@if $(PYTHON) scripts/loop_stages.py $(TILE_ANALYSIS_ARGS) --work $(TILE_ANALYSIS_BAD) --stage 'F2=^u_filter\.f2_sum\[' \
	    > $(TILE_ANALYSIS_BAD)/empty_stage.log 2>&1; then \
	  echo "tile-analysis-selftest: loop-stages passed a stage with no register"; exit 1; fi
	@grep "^loop-stages: FAIL, stage F2 has no register" $(TILE_ANALYSIS_BAD)/empty_stage.log
	@echo "tile-analysis-selftest: both scripts refused every bad input"

# ---------------------------------------------------------------------------
# Probes of run lagoon_ddc-10
# ---------------------------------------------------------------------------
# The router's markers on the routed top read back in a new session, with
# the non-default rules kept and cleared (about 12 minutes each on 7 threads)
probe-ndr-markers:
	mkdir -p $(CHECKS_WORK)
	for clear in 0 1; do \
	  PROBE_ODB=$(abspath $(BUILD))/lagoon_ddc/results/asap7/lagoon_ddc/base/6_final.odb \
	  PROBE_OUT=$(abspath $(CHECKS_WORK))/ndr_markers_$$clear PROBE_THREADS=7 PROBE_CLEAR_NDR=$$clear \
	  openroad -exit -no_init -no_splash scripts/probes/ndr_markers.tcl > $(CHECKS_WORK)/ndr_markers_$$clear.log 2>&1 || exit 1; \
	  grep -A8 "DRT-0199" $(CHECKS_WORK)/ndr_markers_$$clear.log | head -n 9; done

# Pin slack against path slack at tile crossings, with and without
# reconvergence removal (func mode, SS)
probe-crossing-gap:
	mkdir -p $(CHECKS_WORK)
	for crpr in 1 0; do \
	  PROBE_CRPR=$$crpr FLAT_MODES=func FLAT_CORNERS=SS FLAT_EXTRA_SDC=$(abspath scripts/probes/crossing_gap.sdc) \
	  FLAT_WORK=$(abspath $(CHECKS_WORK))/crossing_gap_$$crpr sta -no_init -no_splash -exit scripts/flat_timing.tcl \
	    > $(CHECKS_WORK)/crossing_gap_$$crpr.log 2>&1; \
	  grep -h "^crossing-gap" $(CHECKS_WORK)/crossing_gap_$$crpr/*.log || exit 1; done
