# ===========================================================================
# rules.mk : make targets of the ddc_tile flow
# ===========================================================================

TILE_FLOW_DIR  := flow/ddc_tile
TILE_CONFIG    := $(abspath $(TILE_FLOW_DIR)/config.mk)
TILE_WORK      := $(abspath $(BUILD))/ddc_tile
TILE_RUNS      := $(TILE_WORK)/results/asap7/ddc_tile
TILE_RESULTS   := $(TILE_RUNS)/base
TILE_REPORTS   := $(TILE_WORK)/reports/asap7/ddc_tile/base
TILE_LOGS      := $(TILE_WORK)/logs/asap7/ddc_tile/base
TILE_CORES     ?= 8

# The platform sets DONT_USE_CELLS unconditionally, so it is given here.
# DFFHQx4 has no scan twin. SDF* stays usable so that scan flops can be
# sized after the swap.
TILE_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

# Yosys's ABC can hang without a terminal when TMPDIR is a long path
TILE_ORFS       = TMPDIR=/tmp $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) \
                  NUM_CORES=$(TILE_CORES) DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-place tile-cts tile-grt tile-route tile-final tile-eco \
        tile-ci tile-early tile-abstract tile-abstract-ci tile-report tile-signoff \
        tile-check-floorplan tile-floorplan-bad tile-restart tile-clean

# ---------------------------------------------------------------------------
# Restart from the stage whose input changed
# ---------------------------------------------------------------------------
# Each stage below is keyed by a hash of its inputs: files, and the
# settings of a section of config.mk with comments left out. A stage whose
# hash changed is removed, and ORFS then makes it and every later stage
# again. The databases that remain are then touched in their own order, so
# that the new dates of a fresh checkout make nothing again.
TILE_SETTINGS  := $(TILE_WORK)/settings
TILE_HASHES    := $(TILE_WORK)/hashes
TILE_RTL       := rtl/ddc_pkg.sv $(sort $(wildcard rtl/tile/*.sv)) $(TILE_FLOW_DIR)/clock_gate_icg.sv

# A speed grade gives its own SDC and the hooks of its own that it adds
TILE_SDC_INPUT    ?= constraints/ddc_tile.sdc
TILE_EXTRA_INPUTS ?=
TILE_ECO_SCRIPT   ?= $(TILE_FLOW_DIR)/eco.tcl

TILE_STAGE_INPUTS := \
  $(foreach file,$(TILE_RTL),base/1_1_yosys_canonicalize.rtlil:$(file)) \
  base/1_1_yosys_canonicalize.rtlil:$(TILE_SDC_INPUT) \
  base/1_1_yosys_canonicalize.rtlil:$(TILE_SETTINGS)/synthesis.mk \
  base/1_1_yosys_canonicalize.rtlil:$(TILE_SETTINGS)/dont_use.mk \
  base/2_1_floorplan.odb:$(TILE_SETTINGS)/floorplan.mk \
  base/2_1_floorplan.odb:$(TILE_SETTINGS)/timing.mk \
  base/2_1_floorplan.odb:$(TILE_FLOW_DIR)/scan_swap.tcl \
  base/2_1_floorplan.odb:$(TILE_FLOW_DIR)/pins.tcl \
  base/2_4_floorplan_pdn.odb:$(TILE_FLOW_DIR)/pdn.tcl \
  base/2_4_floorplan_pdn.odb:$(TILE_FLOW_DIR)/reserve.tcl \
  base/3_1_place_gp_skip_io.odb:$(TILE_SETTINGS)/placement.mk \
  base/3_1_place_gp_skip_io.odb:$(TILE_FLOW_DIR)/scan_stitch.tcl \
  base/3_1_place_gp_skip_io.odb:$(TILE_FLOW_DIR)/wire_rc.tcl \
  base/3_3_place_gp.odb:$(TILE_FLOW_DIR)/clone.tcl \
  base/3_4_place_resized.odb:$(TILE_FLOW_DIR)/connect.tcl \
  base/4_1_cts.odb:$(TILE_SETTINGS)/clock.mk \
  base/4_1_cts.odb:$(TILE_FLOW_DIR)/post_cts.tcl \
  base/5_1_grt.odb:$(TILE_SETTINGS)/routing.mk \
  base/5_1_grt.odb:$(TILE_FLOW_DIR)/congestion.tcl \
  eco/6_1_fill.odb:$(TILE_SETTINGS)/eco.mk \
  eco/6_1_fill.odb:$(TILE_ECO_SCRIPT) \
  $(TILE_EXTRA_INPUTS)
TILE_STAGES    := $(sort $(foreach pair,$(TILE_STAGE_INPUTS),$(firstword $(subst :, ,$(pair)))))

tile-restart:
	@mkdir -p $(TILE_SETTINGS) $(TILE_HASHES) $(TILE_RESULTS)
	@rm -f $(TILE_SETTINGS)/*.mk
	@awk -v folder=$(TILE_SETTINGS) \
	  '/^# -+$$/ && before ~ /^# -+$$/ && last ~ /^# [A-Z]/ { split(last, words, " "); name = tolower(words[2]) } \
	   name && !/^#/ && NF { print > (folder "/" name ".mk") } \
	   { before = last; last = $$0 }' $(TILE_CONFIG)
	@echo '$(TILE_DONT_USE)' > $(TILE_SETTINGS)/dont_use.mk
	@for stage in $(TILE_STAGES); do \
	  hash=$$(for pair in $(TILE_STAGE_INPUTS); do \
	    [ "$${pair%%:*}" = "$$stage" ] || continue; input=$${pair#*:}; \
	    echo "== $${input#$(TILE_WORK)/}"; cat "$$input" 2>/dev/null; \
	  done | sha256sum | cut -c1-64); \
	  record=$(TILE_HASHES)/$$(echo $$stage | tr / _).sha256; \
	  if [ "$$hash" != "$$(cat $$record 2>/dev/null)" ]; then \
	    if [ -e $(TILE_RUNS)/$$stage ]; then echo "tile-restart: inputs of $$stage changed, it is made again"; fi; \
	    rm -f $(TILE_RUNS)/$$stage; echo $$hash > $$record; \
	  fi; \
	done
	@find $(TILE_WORK)/results $(TILE_WORK)/logs -type f -printf '%T@ %p\n' 2>/dev/null | sort -n | \
	  while read -r time file; do touch -c "$$file"; done

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
tile-synth: tile-restart
	$(TILE_ORFS) synth
	@grep -E "cells$$|Chip area" $(TILE_REPORTS)/synth_stat.txt

tile-place: tile-restart
	$(TILE_ORFS) place

tile-cts: tile-restart
	$(TILE_ORFS) cts

# Global routing stops on overflow (congestion.tcl), before detailed routing
tile-grt: tile-restart
	$(TILE_ORFS) grt
	@cat $(TILE_REPORTS)/congestion.rpt

# Detailed routing, antenna repair and fill cells
tile-route: tile-grt
	$(TILE_ORFS) route
	@grep -h "Number of violations" $(TILE_LOGS)/5_2_route.log | tail -n 1

# Final database, netlist, SPEF and GDS of the routed tile
tile-final: tile-route
	$(TILE_ORFS) finish

# ---------------------------------------------------------------------------
# ECO on the routed tile
# ---------------------------------------------------------------------------
# eco.tcl repairs what is left on the routed database and writes it as
# the fill stage of the eco variant, whose final report and GDS ORFS then
# makes. That variant is what sign-off and the views read.
TILE_ECO       := $(TILE_RUNS)/eco
TILE_ECO_ORFS   = $(TILE_ORFS) FLOW_VARIANT=eco
TILE_FINAL_ODB := $(TILE_ECO)/6_final.odb

tile-eco: tile-final
	@$(MAKE) --no-print-directory $(TILE_ECO)/6_final.gds

$(TILE_ECO)/6_1_fill.odb: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
	$(TILE_ECO_ORFS) run RUN_SCRIPT=$(abspath $(TILE_ECO_SCRIPT)) RUN_LOG_NAME_STEM=6_0_eco \
	  TILE_ECO_ODB=$(TILE_RESULTS)/6_final.odb TILE_ECO_SPEF=$(TILE_RESULTS)/6_final.spef

$(TILE_ECO)/6_final.gds: $(TILE_ECO)/6_1_fill.odb
	$(TILE_ECO_ORFS) do-6_report do-gds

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

TILE_SIGNOFF_NAME ?= ddc_tile

tile-early:
	signoff run signoff/$(TILE_SIGNOFF_NAME).toml --early $(TILE_EARLY_ODB) --out $(TILE_WORK)/early

# ---------------------------------------------------------------------------
# Views and reports
# ---------------------------------------------------------------------------
# One session for each corner, from the final database and its SPEF. CI
# writes them from the globally placed tile instead, with placement
# parasitics and ideal clocks.
TILE_VIEW_DIR      := $(TILE_WORK)/abstract
TILE_ABSTRACT_ODB  ?= $(TILE_FINAL_ODB)
TILE_ABSTRACT_SPEF  = $(wildcard $(TILE_ABSTRACT_ODB:.odb=.spef))

# TILE_BUILT=1 leaves out the flow ahead of a target, for steps that run
# side by side once the tile is built (make signoff)
tile-abstract: $(if $(TILE_BUILT),,$(if $(filter $(TILE_FINAL_ODB),$(TILE_ABSTRACT_ODB)),tile-eco,tile-restart))
	@rm -f $(TILE_VIEW_DIR)/ddc_tile*
	for corner in WC TC BC; do \
	  $(TILE_ORFS) run CORNERS=$$corner RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/abstract.tcl) \
	    RUN_LOG_NAME_STEM=abstract_$$corner TILE_VIEW_ODB=$(TILE_ABSTRACT_ODB) \
	    TILE_VIEW_SPEF=$(TILE_ABSTRACT_SPEF) TILE_VIEW_DIR=$(TILE_VIEW_DIR) || exit 1; \
	done
	@ls -l $(TILE_VIEW_DIR)

tile-abstract-ci: tile-restart
	$(TILE_ORFS) 3_3_place_gp
	$(MAKE) --no-print-directory tile-abstract TILE_ABSTRACT_ODB=$(TILE_CI_ODB)

# Size, slack by loop stage, hold, clock tree and the cloning record, from
# any stage's database. A SPEF beside it is read for each corner.
TILE_REPORT_ODB    ?= $(TILE_FINAL_ODB)
TILE_REPORT_SPEF    = $(wildcard $(TILE_REPORT_ODB:.odb=.spef))

tile-report: $(if $(filter $(TILE_FINAL_ODB),$(TILE_REPORT_ODB)),tile-eco,tile-restart)
	$(TILE_ORFS) run RUN_SCRIPT=$(abspath $(TILE_FLOW_DIR)/report.tcl) \
	  RUN_LOG_NAME_STEM=tile_report_$(basename $(notdir $(TILE_REPORT_ODB))) \
	  TILE_REPORT_ODB=$(TILE_REPORT_ODB) TILE_REPORT_SPEF=$(TILE_REPORT_SPEF) > /dev/null
	@cat $(TILE_REPORTS)/tile_report_$(notdir $(patsubst %/,%,$(dir $(TILE_REPORT_ODB))))_$(basename $(notdir $(TILE_REPORT_ODB))).rpt

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Every check on the final tile. A whole run takes a while.
TILE_SIGNOFF_JOBS ?= 8
tile-signoff: $(if $(TILE_BUILT),,tile-eco)
	signoff run signoff/$(TILE_SIGNOFF_NAME).toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(TILE_SIGNOFF_NAME)

tile-clean:
	rm -rf $(TILE_WORK)
