# ===========================================================================
# rules.mk : make targets of the ddc_tile flow
# ===========================================================================

TILE_FLOW_DIR  := flow/ddc_tile
TILE_CONFIG    := $(abspath $(TILE_FLOW_DIR)/config.mk)
TILE_WORK      := $(abspath $(BUILD))/ddc_tile
TILE_RESULTS   := $(TILE_WORK)/results/asap7/ddc_tile/base
TILE_REPORTS   := $(TILE_WORK)/reports/asap7/ddc_tile/base
TILE_LOGS      := $(TILE_WORK)/logs/asap7/ddc_tile/base
TILE_CORES     ?= 6

# The platform sets DONT_USE_CELLS unconditionally, so it is given here.
# DFFHQx4 has no scan twin. SDF* stays usable so that scan flops can be
# sized after the swap.
TILE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Yosys's ABC can hang without a terminal when TMPDIR is a long path
TILE_ORFS       = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
                  NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-place tile-ci tile-early tile-abstract tile-report \
        tile-check-floorplan tile-floorplan-bad tile-restart tile-clean

# ---------------------------------------------------------------------------
# Restart from the stage whose input changed
# ---------------------------------------------------------------------------
# ORFS follows the RTL, SDC, pin and grid files itself. The hooks and the
# settings in each section of config.mk, comments aside, are followed here:
# a stage older than one of its inputs is removed, and ORFS then makes it
# and every later stage again.
TILE_STAGE_INPUTS := \
  1_1_yosys_canonicalize.rtlil:$(TILE_WORK)/settings/synthesis.mk \
  2_1_floorplan.odb:$(TILE_WORK)/settings/floorplan.mk \
  2_1_floorplan.odb:$(TILE_WORK)/settings/timing.mk \
  2_1_floorplan.odb:$(TILE_FLOW_DIR)/scan_swap.tcl \
  2_4_floorplan_pdn.odb:$(TILE_FLOW_DIR)/reserve.tcl \
  3_1_place_gp_skip_io.odb:$(TILE_WORK)/settings/placement.mk \
  3_1_place_gp_skip_io.odb:$(TILE_FLOW_DIR)/scan_stitch.tcl \
  3_1_place_gp_skip_io.odb:$(TILE_FLOW_DIR)/wire_rc.tcl \
  3_3_place_gp.odb:$(TILE_FLOW_DIR)/clone.tcl \
  3_4_place_resized.odb:$(TILE_FLOW_DIR)/connect.tcl

tile-restart:
	@mkdir -p $(TILE_WORK)/settings $(TILE_RESULTS)
	@awk -v folder=$(TILE_WORK)/settings \
	  '/^# (Synthesis|Floorplan|Placement|Timing at every stage|Reports)$$/ { name = tolower($$2) } \
	   name && !/^#/ && NF { print > (folder "/" name ".new") }' $(TILE_CONFIG)
	@for name in synthesis floorplan placement timing reports; do \
	  touch $(TILE_WORK)/settings/$$name.new; \
	  cmp -s $(TILE_WORK)/settings/$$name.new $(TILE_WORK)/settings/$$name.mk \
	    || mv $(TILE_WORK)/settings/$$name.new $(TILE_WORK)/settings/$$name.mk; \
	  rm -f $(TILE_WORK)/settings/$$name.new; \
	done
	@for pair in $(TILE_STAGE_INPUTS); do \
	  stage=$(TILE_RESULTS)/$${pair%%:*}; input=$${pair#*:}; \
	  if [ -e $$stage ] && [ $$input -nt $$stage ]; then \
	    echo "$$input changed: $$(basename $$stage) is made again"; rm -f $$stage; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
tile-synth: tile-restart
	$(TILE_ORFS) synth
	@grep -E "cells$$|Chip area" $(TILE_REPORTS)/synth_stat.txt

tile-place: tile-restart
	$(TILE_ORFS) place

# Any ORFS target, such as tile-orfs-floorplan or tile-orfs-gui_3_place
tile-orfs-%: tile-restart
	$(TILE_ORFS) $*

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Synthesis through global placement, then the placed database against its
# constraints, legality, supplies and floorplan targets. A name in the SDC
# that matches nothing is only a warning in OpenSTA, so the log is read.
TILE_CI_ODB    := $(TILE_RESULTS)/3_3_place_gp.odb

tile-ci: tile-restart
	$(TILE_ORFS) 3_3_place_gp
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/ci_check.tcl) \
	  RUN_LOG_NAME_STEM=ci_check TILE_CHECK_ODB=$(TILE_CI_ODB)
	@if grep -E "WARNING STA-[0-9]+\] [a-z ]+ '[^']*' not found" $(TILE_LOGS)/ci_check.log; then \
	  echo "tile-ci: the SDC names objects that do not exist"; exit 1; fi
	$(MAKE) --no-print-directory tile-check-floorplan TILE_CHECK_ODB=$(TILE_CI_ODB)
	$(MAKE) --no-print-directory tile-floorplan-bad

TILE_CHECK_ODB ?= $(TILE_RESULTS)/3_place.odb

tile-check-floorplan:
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	  RUN_LOG_NAME_STEM=check_floorplan TILE_CHECK_ODB=$(TILE_CHECK_ODB)

# The floorplan check must fail on each bad input, for the reason given
TILE_BAD       := tests/cases/floorplan_bad

tile-floorplan-bad:
	@mkdir -p $(TILE_WORK)/floorplan_bad
	@if $(TILE_ORFS) run DESIGN_CONFIG=$(abspath $(TILE_BAD)/utilization.mk) \
	    RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_bad_utilization \
	    TILE_CHECK_ODB=$(TILE_CI_ODB) > $(TILE_WORK)/floorplan_bad/utilization.log 2>&1; then \
	  echo "tile-floorplan-bad: the check passed a core at the wrong utilization"; exit 1; fi
	@grep "MISS  start utilization" $(TILE_WORK)/floorplan_bad/utilization.log
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_BAD)/pin_south.tcl) RUN_LOG_NAME_STEM=make_bad_pin \
	  TILE_BAD_ODB=$(TILE_WORK)/floorplan_bad/pin_south.odb TILE_CHECK_ODB=$(TILE_CI_ODB) > /dev/null
	@if $(TILE_ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_bad_pin \
	    TILE_CHECK_ODB=$(TILE_WORK)/floorplan_bad/pin_south.odb > $(TILE_WORK)/floorplan_bad/pin_south.log 2>&1; then \
	  echo "tile-floorplan-bad: the check passed a pin on the south edge"; exit 1; fi
	@grep "MISS  pin .* off the north edge" $(TILE_WORK)/floorplan_bad/pin_south.log
	@echo "tile-floorplan-bad: both bad inputs were refused"

# Sign-off's constraint and tap checks on the globally placed tile
TILE_EARLY_ODB ?= $(TILE_CI_ODB)

tile-early:
	signoff run signoff/ddc_tile.toml --early $(TILE_EARLY_ODB) --out $(TILE_WORK)/early

# ---------------------------------------------------------------------------
# Views and reports of the placed tile
# ---------------------------------------------------------------------------
TILE_VIEW_DIR  := $(TILE_WORK)/abstract

tile-abstract: tile-place
	$(TILE_ORFS) run CORNERS=WC RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_ss TILE_VIEW_ODB=$(TILE_RESULTS)/3_place.odb TILE_VIEW_DIR=$(TILE_VIEW_DIR)
	$(TILE_ORFS) run CORNERS=BC RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/abstract.tcl) \
	  RUN_LOG_NAME_STEM=abstract_ff TILE_VIEW_ODB=$(TILE_RESULTS)/3_place.odb TILE_VIEW_DIR=$(TILE_VIEW_DIR)
	@ls -l $(TILE_VIEW_DIR)

tile-report: tile-place
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/report.tcl) \
	  RUN_LOG_NAME_STEM=tile_report TILE_REPORT_ODB=$(TILE_RESULTS)/3_place.odb
	@cat $(TILE_REPORTS)/clone_record.rpt

tile-clean:
	rm -rf $(TILE_WORK)
