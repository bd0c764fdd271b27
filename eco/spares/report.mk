# ===========================================================================
# report.mk : the spare-cell report of a level and its self-test
# ===========================================================================
# Either level: make spares-report SPARE_ODB=... SPARE_LEVEL=lagoon_ddc
# By default the tile of the spares variant (SPARE_TILE_ODB of rules.mk
# where that is included). The database is only read; the spare list, logs
# and bad layouts go under $(BUILD)/spares. SPARE_USED names a list of the
# spares that an ECO has used, one instance a line.

BUILD          ?= build
SPARE_ODB      ?= $(or $(SPARE_TILE_ODB),$(BUILD)/ddc_tile/results/asap7/ddc_tile/spares/6_final.odb)
SPARE_LEVEL    ?= ddc_tile
SPARE_GROUPS   ?= eco/spares/groups.json
SPARE_WORK     ?= $(BUILD)/spares
SPARE_LIST     ?= $(SPARE_WORK)/$(SPARE_LEVEL)_spares.csv
SPARE_USED     ?=
SPARE_BAD       = $(SPARE_WORK)/bad_$(SPARE_LEVEL)
SPARE_OPENROAD  = openroad -python -exit -no_splash -threads 1
SPARE_REPORT    = SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) SPARE_LEVEL=$(SPARE_LEVEL) \
                  $(SPARE_OPENROAD) scripts/spare_report.py

# Only spares-report passes the list on, so that the self-test's runs never
# see one from the caller
unexport SPARE_USED

.PHONY: spares-report spares-report-selftest

# The report, with the spare list for integration (SPARE_LIST= writes none)
spares-report:
	@mkdir -p $(SPARE_WORK) $(if $(SPARE_LIST),$(dir $(SPARE_LIST)))
	@status=0; SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_LIST=$(if $(SPARE_LIST),$(abspath $(SPARE_LIST))) \
	  SPARE_USED=$(if $(SPARE_USED),$(abspath $(SPARE_USED))) $(SPARE_REPORT) > $(SPARE_WORK)/$(SPARE_LEVEL)_report.log 2>&1 || status=$$?; \
	  grep -v -e "^\[WARNING ORD-0039\]" -e "^swig/python detected a memory leak" $(SPARE_WORK)/$(SPARE_LEVEL)_report.log; \
	  exit $$status

# The report must fail on the same level with one whole group taken out
# (group numbering or reach), with one spare input left untied, and with a
# tied spare on the used-spare list, and the database in SPARE_ODB must not
# already show those misses.
spares-report-selftest:
	@rm -rf $(SPARE_BAD)
	@mkdir -p $(SPARE_BAD)
	@SPARE_ODB=$(abspath $(SPARE_ODB)) $(SPARE_REPORT) > $(SPARE_BAD)/as_given.log 2> $(SPARE_BAD)/as_given.err || true
	@SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_BAD_ODB=$(abspath $(SPARE_BAD))/remove_group.odb SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) \
	  $(SPARE_OPENROAD) tests/cases/spare_report_bad/remove_group.py > $(SPARE_BAD)/remove_group.log 2>&1 \
	  || { cat $(SPARE_BAD)/remove_group.log; echo "spares-report-selftest: no bad layout without a group"; exit 1; }
	@grep "^remove-group: removed group" $(SPARE_BAD)/remove_group.log
	@group=$$(sed -n 's/^remove-group: removed group \(g[0-9]*\) .*/\1/p' $(SPARE_BAD)/remove_group.log); \
	  expected="^MISS  (group $$group is missing|reach: worst )"; \
	  if grep -E "$$expected" $(SPARE_BAD)/as_given.log; then \
	    echo "spares-report-selftest: $(SPARE_ODB) already shows that miss, so the bad layout proves nothing"; exit 1; fi; \
	  SPARE_ODB=$(abspath $(SPARE_BAD))/remove_group.odb $(SPARE_REPORT) > $(SPARE_BAD)/remove_group_report.log 2> $(SPARE_BAD)/remove_group_report.err; \
	  status=$$?; test $$status = 1 || { echo "spares-report-selftest: spare-report exited $$status on the layout without group $$group"; exit 1; }; \
	  grep -v "^swig/python" $(SPARE_BAD)/remove_group_report.log | tail -n 1 | grep -x "spare-report: FAIL" \
	    || { echo "spares-report-selftest: spare-report stopped without its verdict"; exit 1; }; \
	  grep -E "$$expected" $(SPARE_BAD)/remove_group_report.log \
	    || { echo "spares-report-selftest: no MISS for the missing group $$group"; exit 1; }
	@SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_BAD_ODB=$(abspath $(SPARE_BAD))/untie_pin.odb SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) \
	  $(SPARE_OPENROAD) tests/cases/spare_report_bad/untie_pin.py > $(SPARE_BAD)/untie_pin.log 2>&1 \
	  || { cat $(SPARE_BAD)/untie_pin.log; echo "spares-report-selftest: no bad layout with an untied input"; exit 1; }
	@grep "^untie-pin: left" $(SPARE_BAD)/untie_pin.log
	@pin=$$(sed -n 's/^untie-pin: left \([^ ]*\) untied.*/\1/p' $(SPARE_BAD)/untie_pin.log); \
	  expected="^MISS  $$pin is on no net"; \
	  if grep -E "$$expected" $(SPARE_BAD)/as_given.log; then \
	    echo "spares-report-selftest: $(SPARE_ODB) already shows that miss, so the bad layout proves nothing"; exit 1; fi; \
	  SPARE_ODB=$(abspath $(SPARE_BAD))/untie_pin.odb $(SPARE_REPORT) > $(SPARE_BAD)/untie_pin_report.log 2> $(SPARE_BAD)/untie_pin_report.err; \
	  status=$$?; test $$status = 1 || { echo "spares-report-selftest: spare-report exited $$status on the layout with $$pin untied"; exit 1; }; \
	  grep -v "^swig/python" $(SPARE_BAD)/untie_pin_report.log | tail -n 1 | grep -x "spare-report: FAIL" \
	    || { echo "spares-report-selftest: spare-report stopped without its verdict"; exit 1; }; \
	  grep -E "$$expected" $(SPARE_BAD)/untie_pin_report.log \
	    || { echo "spares-report-selftest: no MISS for the untied $$pin"; exit 1; }
	@SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_BAD_USED=$(abspath $(SPARE_BAD))/used.txt SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) \
	  $(SPARE_OPENROAD) tests/cases/spare_report_bad/mark_used.py > $(SPARE_BAD)/mark_used.log 2>&1 \
	  || { cat $(SPARE_BAD)/mark_used.log; echo "spares-report-selftest: no used-spare list with a tied spare"; exit 1; }
	@grep "^mark-used: listed" $(SPARE_BAD)/mark_used.log
	@spare=$$(sed -n 's/^mark-used: listed \([^ ]*\) as used.*/\1/p' $(SPARE_BAD)/mark_used.log); \
	  expected="^MISS  $$spare/[^ ]* (is still on the tie net|drives [^ ]*, which has no load|is on no net)"; \
	  if grep -E "$$expected" $(SPARE_BAD)/as_given.log; then \
	    echo "spares-report-selftest: $(SPARE_ODB) already shows that miss, so the bad list proves nothing"; exit 1; fi; \
	  SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_USED=$(abspath $(SPARE_BAD))/used.txt $(SPARE_REPORT) \
	    > $(SPARE_BAD)/mark_used_report.log 2> $(SPARE_BAD)/mark_used_report.err; \
	  status=$$?; test $$status = 1 || { echo "spares-report-selftest: spare-report exited $$status with $$spare listed as used"; exit 1; }; \
	  grep -v "^swig/python" $(SPARE_BAD)/mark_used_report.log | tail -n 1 | grep -x "spare-report: FAIL" \
	    || { echo "spares-report-selftest: spare-report stopped without its verdict"; exit 1; }; \
	  grep -E "$$expected" $(SPARE_BAD)/mark_used_report.log \
	    || { echo "spares-report-selftest: no MISS for the tied $$spare listed as used"; exit 1; }
	@echo "spares-report-selftest: spare-report refused all three bad cases"
