# ===========================================================================
# analysis.mk : analyses of the 1.2 GHz grade's signed-off tile
# ===========================================================================

# Both scripts write their tables into doc/tile_timing_1200.rst. The loop
# stage table reads the flow's report of the final database, which make
# grade-tile-report writes. Until the run has its record under runs/, the
# rows that sign-off's --record added to the build checkout's
# runs/signoff.csv can be given as GRADE_ANALYSIS_RUNS instead, but then the
# run's name is not checked.
GRADE_ANALYSIS_RUN    ?= lagoon_ddc-15
GRADE_ANALYSIS_COMMIT ?= ee8adea
GRADE_ANALYSIS_RUNS   ?= runs
GRADE_ANALYSIS_WORK    = $(GRADE_CHECKS)/tile_analysis
GRADE_ANALYSIS_BAD     = $(GRADE_ANALYSIS_WORK)/bad
GRADE_ANALYSIS_DOC     = doc/tile_timing_$(GRADE).rst
GRADE_ANALYSIS_ARGS    = --grade $(GRADE) --run $(GRADE_ANALYSIS_RUN) --commit $(GRADE_ANALYSIS_COMMIT) \
                         --runs $(GRADE_ANALYSIS_RUNS)

.PHONY: grade-tile-analysis grade-tile-analysis-selftest

grade-tile-analysis:
	$(PYTHON) scripts/cloning_record.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_WORK) --doc $(GRADE_ANALYSIS_DOC)
	$(PYTHON) scripts/loop_stages.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_WORK) --doc $(GRADE_ANALYSIS_DOC)

# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# The three of tile-analysis-selftest on the grade's tile, and a sign-off
# record whose setup slack is not that of the grade's sign-off run
grade-tile-analysis-selftest:
	@mkdir -p $(GRADE_ANALYSIS_BAD)
	@if $(PYTHON) scripts/cloning_record.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_BAD) \
	    --record $(GRADE_ANALYSIS_BAD)/clone_record.rpt > $(GRADE_ANALYSIS_BAD)/no_record.log 2>&1; then \
	  echo "grade-tile-analysis-selftest: cloning-record passed without the cloning record"; exit 1; fi
	@grep "^cloning-record: FAIL, the cloning step's record is missing" $(GRADE_ANALYSIS_BAD)/no_record.log

	@if $(PYTHON) scripts/loop_stages.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_BAD) \
	    --placed $(GRADE_ANALYSIS_BAD)/3_place.odb > $(GRADE_ANALYSIS_BAD)/no_database.log 2>&1; then \
	  echo "grade-tile-analysis-selftest: loop-stages passed without the placed database"; exit 1; fi
	@grep "^loop-stages: FAIL, the placed database is missing" $(GRADE_ANALYSIS_BAD)/no_database.log

	@if $(PYTHON) scripts/loop_stages.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_BAD) \
	    --stage 'F2=^u_filter\.f2_sum\[' > $(GRADE_ANALYSIS_BAD)/empty_stage.log 2>&1; then \
	  echo "grade-tile-analysis-selftest: loop-stages passed a stage with no register"; exit 1; fi
	@grep "^loop-stages: FAIL, stage F2 has no register" $(GRADE_ANALYSIS_BAD)/empty_stage.log

	@if $(PYTHON) scripts/loop_stages.py $(GRADE_ANALYSIS_ARGS) --work $(GRADE_ANALYSIS_BAD) \
	    --runs tests/cases/tile_analysis_record_bad/signoff.csv > $(GRADE_ANALYSIS_BAD)/wrong_record.log 2>&1; then \
	  echo "grade-tile-analysis-selftest: loop-stages passed a sign-off record of another run"; exit 1; fi
	@grep "^loop-stages: FAIL, .*signoff.csv records setup slack -0.012300 ns for ddc_tile_$(GRADE)" $(GRADE_ANALYSIS_BAD)/wrong_record.log
	@echo "grade-tile-analysis-selftest: both scripts refused every bad input"
