# ===========================================================================
# compare.mk : the 1.125 GHz and 1.2 GHz grades side by side
# ===========================================================================

BUILD                ?= build
PYTHON               ?= python3

# Sign-off runs of release 1.2's tile and release 1.3's top, and of the grade
GRADE_BEFORE_TILE    ?= $(BUILD)/signoff/ddc_tile_spares
GRADE_BEFORE_TOP     ?= $(BUILD)/signoff/lagoon_ddc_rec_stall
GRADE_AFTER_TILE     ?= $(BUILD)/signoff/ddc_tile_$(GRADE)
GRADE_AFTER_TOP      ?= $(BUILD)/signoff/lagoon_ddc_$(GRADE)
GRADE_COMPARE_LEVELS ?= ddc_tile,lagoon_ddc
GRADE_COMPARE_WORK   ?= $(BUILD)/checks/grade_compare

# Each run's database is the one whose checksum the run recorded, in the
# build folder beside its signoff folder. GRADE_*_ODB names another copy.
grade_compare_odb     = $(if $($(1)),--$(2)-odb $($(1)))
GRADE_COMPARE_ODBS    = $(call grade_compare_odb,GRADE_BEFORE_TILE_ODB,before-tile) \
                        $(call grade_compare_odb,GRADE_BEFORE_TOP_ODB,before-top) \
                        $(call grade_compare_odb,GRADE_AFTER_TILE_ODB,after-tile) \
                        $(call grade_compare_odb,GRADE_AFTER_TOP_ODB,after-top)

# GRADE_COMPARE_ARGS takes --doc with the four --*-record RUN:COMMIT
# options, which place the tables in a document
GRADE_COMPARE_ARGS   ?=

.PHONY: grade-compare grade-compare-selftest

grade-compare:
	$(PYTHON) scripts/grade_compare.py --before-tile $(GRADE_BEFORE_TILE) --before-top $(GRADE_BEFORE_TOP) \
	  --after-tile $(GRADE_AFTER_TILE) --after-top $(GRADE_AFTER_TOP) --levels $(GRADE_COMPARE_LEVELS) \
	  $(GRADE_COMPARE_ODBS) $(GRADE_COMPARE_ARGS)

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------
# The bad tile run lacks hold_slack_func_FF_ns and has a setup slack line
# of n/a. It records the checksum of release 1.2's tile database, which
# stands in as its own.
GRADE_COMPARE_BAD     = tests/cases/grade_compare_bad/ddc_tile
GRADE_COMPARE_BAD_ODB ?= $(GRADE_BEFORE_TILE)/../../ddc_tile/results/asap7/ddc_tile/spares/6_final.odb

grade-compare-selftest:
	@mkdir -p $(GRADE_COMPARE_WORK)
	@if $(PYTHON) scripts/grade_compare.py --before-tile $(GRADE_BEFORE_TILE) --before-top $(GRADE_BEFORE_TOP) \
	    --after-tile $(GRADE_COMPARE_BAD) --after-top $(GRADE_BEFORE_TOP) --levels ddc_tile \
	    --after-tile-odb $(GRADE_COMPARE_BAD_ODB) > $(GRADE_COMPARE_WORK)/selftest.log 2>&1; then \
	  echo "grade-compare-selftest: a run without hold_slack_func_FF_ns and with an n/a slack passed"; exit 1; fi
	@grep "^grade-compare: ddc_tile (ddc_tile): .*/report.json has no figure hold_slack_func_FF_ns$$" \
	  $(GRADE_COMPARE_WORK)/selftest.log
	@grep "^grade-compare: ddc_tile (ddc_tile): .*/sta.tsv has a setup slack line that cannot be read" \
	  $(GRADE_COMPARE_WORK)/selftest.log
	@test $$(grep -c "^grade-compare: ddc_tile " $(GRADE_COMPARE_WORK)/selftest.log) = 2
	@grep "^grade-compare: FAIL, 2 problems with the runs' reports$$" $(GRADE_COMPARE_WORK)/selftest.log
	@echo "grade-compare-selftest: the bad run was refused"
