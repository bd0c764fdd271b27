# ===========================================================================
# rules.mk : make targets of the lagoon_ddc flow
# ===========================================================================

TOP_WORK       = $(BUILD)/lagoon_ddc
TOP_RESULTS    = $(TOP_WORK)/results/asap7/lagoon_ddc/base
TOP_CORES     ?= 4

# Tile abstract from make tile-abstract, or another set of the same views
export TOP_TILE_VIEWS ?= $(CURDIR)/$(BUILD)/ddc_tile/abstract

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS after the
# design's settings, so the whole list goes on the command line. SDF* stays
# usable, so that repair can size the scan flops.
TOP_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

TOP_ORFS       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/lagoon_ddc/config.mk \
                 WORK_HOME=$(abspath $(TOP_WORK)) \
                 NUM_CORES=$(TOP_CORES) \
                 DONT_USE_CELLS='$(TOP_DONT_USE)'

.PHONY: top-restart top-synth top-place top-report top-ci

# ORFS follows the RTL, SDC and most hook files itself. A stage older than
# one of the inputs below is removed, so that ORFS makes it and every later
# stage again.
TOP_STAGE_INPUTS = \
  1_1_yosys_canonicalize.rtlil:flow/lagoon_ddc/config.mk \
  1_1_yosys_canonicalize.rtlil:flow/lagoon_ddc/synth_keep.tcl \
  2_1_floorplan.odb:flow/lagoon_ddc/scan_swap.tcl \
  3_3_place_gp.odb:flow/lagoon_ddc/scan_stitch.tcl

top-restart:
	@for pair in $(TOP_STAGE_INPUTS); do \
	  stage=$(TOP_RESULTS)/$${pair%%:*}; input=$${pair#*:}; \
	  if [ -e $$stage ] && [ -e $$input ] && [ $$input -nt $$stage ]; then \
	    echo "$$input changed: $$(basename $$stage) is made again"; rm -f $$stage; \
	  fi; \
	done

# Netlist of the top with the tiles and SRAMs as black boxes
top-synth: top-restart
	$(TOP_ORFS) $(abspath $(TOP_RESULTS))/1_2_yosys.v
	@awk '/[0-9] cells *$$/ {cells = $$1} /Chip area/ {area = $$NF} \
	  END {print "top-synth:", cells, "cells,", area, "um2 with the SRAMs"}' \
	  $(TOP_WORK)/reports/asap7/lagoon_ddc/base/synth_stat.txt

# Floorplan, grid, scan and placement, one database a stage
top-place: top-synth
	@test -f $(TOP_TILE_VIEWS)/ddc_tile.lef || { echo "top-place: no tile abstract in $(TOP_TILE_VIEWS)"; exit 1; }
	$(TOP_ORFS) place

# Worst paths by interface, at 3_place or another stage's database
export TOP_REPORT_STAGE ?= 3_place
top-report:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lagoon_ddc/report.tcl RUN_LOG_NAME_STEM=top_report_$(TOP_REPORT_STAGE)

# CI's check of the top: synthesis, then the constraints against the limits
top-ci: top-synth
	signoff run signoff/lagoon_ddc.toml -D tile_views=$(TOP_TILE_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v
