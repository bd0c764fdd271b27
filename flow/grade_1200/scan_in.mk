# ===========================================================================
# scan_in.mk : scan input fanout check of the 1.2 GHz grade
# ===========================================================================

SCAN_IN_TOP_ODB    ?= $(BUILD)/lagoon_ddc_1200/results/asap7/lagoon_ddc/eco/6_final.odb
SCAN_IN_TILE_ODB   ?= $(BUILD)/ddc_tile_1200/results/asap7/ddc_tile/eco/6_final.odb
SCAN_IN_BAD        := $(BUILD)/checks/grade_1200/scan_in_fanout_bad
SCAN_IN_OPENROAD    = openroad -exit -no_init -no_splash -threads 1

.PHONY: grade-scan-in-fanout grade-scan-in-fanout-selftest

# ---------------------------------------------------------------------------
# Fanout of the compute scan inputs
# ---------------------------------------------------------------------------
# The false paths from scan_in[0..15] outside shift mode hold only while
# this passes on the databases that sign-off reads.
grade-scan-in-fanout:
	TOP_ODB=$(abspath $(SCAN_IN_TOP_ODB)) TILE_ODB=$(abspath $(SCAN_IN_TILE_ODB)) \
	  $(SCAN_IN_OPENROAD) scripts/scan_in_fanout.tcl

# ---------------------------------------------------------------------------
# Bad input
# ---------------------------------------------------------------------------
# A spare NAND2 input joins the net of scan_in[1] in a copy of the top, and
# the check must name that pin.
grade-scan-in-fanout-selftest:
	@rm -rf $(SCAN_IN_BAD) && mkdir -p $(SCAN_IN_BAD)
	@SCAN_IN_BAD_SOURCE=$(abspath $(SCAN_IN_TOP_ODB)) SCAN_IN_BAD_ODB=$(abspath $(SCAN_IN_BAD))/extra_load.odb \
	  $(SCAN_IN_OPENROAD) tests/cases/scan_in_fanout_bad/extra_load.tcl > $(SCAN_IN_BAD)/extra_load.log 2>&1 \
	  || { cat $(SCAN_IN_BAD)/extra_load.log; exit 1; }
	@pin=$$(sed -n 's/^extra_load.tcl: scan_in\[1\] also drives //p' $(SCAN_IN_BAD)/extra_load.log); \
	if [ -z "$$pin" ]; then echo "grade-scan-in-fanout-selftest: the bad copy names no extra load"; exit 1; fi; \
	if TOP_ODB=$(abspath $(SCAN_IN_BAD))/extra_load.odb $(SCAN_IN_OPENROAD) scripts/scan_in_fanout.tcl \
	    > $(SCAN_IN_BAD)/check.log 2>&1; then \
	  echo "grade-scan-in-fanout-selftest: scan-in-fanout passed $$pin on scan_in[1]"; exit 1; fi; \
	grep -F "MISS  lagoon_ddc scan_in[1]: $$pin (" $(SCAN_IN_BAD)/check.log || \
	  { echo "grade-scan-in-fanout-selftest: no MISS names $$pin"; exit 1; }
	@grep "^scan-in-fanout: FAIL$$" $(SCAN_IN_BAD)/check.log
	@echo "grade-scan-in-fanout-selftest: the extra load on scan_in[1] was found"
