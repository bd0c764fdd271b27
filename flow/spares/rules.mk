# ===========================================================================
# rules.mk : spare groups placed with the design, test and self-test
# ===========================================================================
# The grade's config.mk points POST_DETAIL_PLACE_TCL at flow/spares/place.tcl
# and sets SPARE_GRID. The targets below run the same hook on a level's
# detail-placed database alone, by default the base flow's.

SPARE_PLACE_WORK       ?= $(BUILD)/spares_place
SPARE_PLACE_TILE_START ?= $(TILE_RESULTS)/3_5_place_dp.odb
SPARE_PLACE_TOP_START  ?= $(TOP_RESULTS)/3_5_place_dp.odb
SPARE_PLACE_BAD         = tests/cases/spares_place_bad
SPARE_PLACE_RUN         = RUN_SCRIPT=$(CURDIR)/flow/spares/place_run.tcl RUN_LOG_NAME_STEM=3_5_spares

.PHONY: spares-place-test spares-place-selftest

# Both levels with the released grids, then the spare report of each
spares-place-test:
	@mkdir -p $(SPARE_PLACE_WORK)
	$(TILE_ORFS) run $(SPARE_PLACE_RUN) WORK_HOME=$(abspath $(SPARE_PLACE_WORK))/ddc_tile \
	  SPARE_GRID='$(SPARE_TILE_GRID)' SPARE_PLACE_START_ODB=$(abspath $(SPARE_PLACE_TILE_START)) \
	  SPARE_PLACE_ODB=$(abspath $(SPARE_PLACE_WORK))/ddc_tile_3_5_place_dp.odb
	$(TOP_ORFS) run $(SPARE_PLACE_RUN) WORK_HOME=$(abspath $(SPARE_PLACE_WORK))/lagoon_ddc \
	  SPARE_GRID='$(SPARE_TOP_GRID)' SPARE_PLACE_START_ODB=$(abspath $(SPARE_PLACE_TOP_START)) \
	  SPARE_PLACE_ODB=$(abspath $(SPARE_PLACE_WORK))/lagoon_ddc_3_5_place_dp.odb
	@status=0; \
	$(MAKE) --no-print-directory spares-report SPARE_WORK=$(SPARE_PLACE_WORK) SPARE_LEVEL=ddc_tile \
	  SPARE_ODB=$(SPARE_PLACE_WORK)/ddc_tile_3_5_place_dp.odb || status=1; \
	$(MAKE) --no-print-directory spares-report SPARE_WORK=$(SPARE_PLACE_WORK) SPARE_LEVEL=lagoon_ddc \
	  SPARE_ODB=$(SPARE_PLACE_WORK)/lagoon_ddc_3_5_place_dp.odb || status=1; \
	exit $$status

# Groups too wide for any row of the tile must stop the hook with a FAIL
spares-place-selftest:
	@mkdir -p $(SPARE_PLACE_WORK)/bad
	@if $(TILE_ORFS) run $(SPARE_PLACE_RUN) WORK_HOME=$(abspath $(SPARE_PLACE_WORK))/bad \
	    SPARE_GROUPS=$(abspath $(SPARE_PLACE_BAD))/groups.json SPARE_GRID='$(SPARE_TILE_GRID)' \
	    SPARE_PLACE_START_ODB=$(abspath $(SPARE_PLACE_TILE_START)) \
	    SPARE_PLACE_ODB=$(abspath $(SPARE_PLACE_WORK))/bad/wide_runs.odb > $(SPARE_PLACE_WORK)/bad/wide_runs.log 2>&1; then \
	  echo "spares-place-selftest: the hook passed groups that cannot fit"; exit 1; fi
	@grep "^spares-place: FAIL" $(SPARE_PLACE_WORK)/bad/wide_runs.log \
	  || { echo "spares-place-selftest: the hook stopped without its FAIL line"; exit 1; }
	@if [ -e $(SPARE_PLACE_WORK)/bad/wide_runs.odb ]; then \
	  echo "spares-place-selftest: a database was written for groups that cannot fit"; exit 1; fi
	@echo "spares-place-selftest: the hook refused groups that cannot fit"
