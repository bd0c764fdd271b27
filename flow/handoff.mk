# ===========================================================================
# handoff.mk : hand-off views of the tile and the top
# ===========================================================================

HANDOFF_DIR        ?= $(BUILD)/handoff
HANDOFF_CORES      ?= 4
HANDOFF_OUT         = $(abspath $(HANDOFF_DIR))
HANDOFF_WORK        = $(HANDOFF_OUT)/work
HANDOFF_TILE_DIR    = $(HANDOFF_OUT)/ddc_tile
HANDOFF_TOP_DIR     = $(HANDOFF_OUT)/lagoon_ddc
HANDOFF_SCRIPT      = $(CURDIR)/flow/handoff.tcl

# ---------------------------------------------------------------------------
# Final databases
# ---------------------------------------------------------------------------
# The databases that sign-off reads, from [files] of each implementation
# file, with the top's variant from its [vars]
handoff_file = $(shell awk -F'"' '/^\[/ {section = $$1} section == "[files]" && $$1 ~ /^$(2) *= *$$/ {print $$2}' $(1))

HANDOFF_TOP_VARIANT ?= $(shell awk -F'"' '/^\[/ {section = $$1} section == "[vars]" && $$1 ~ /^variant *= *$$/ {print $$2}' \
                         signoff/lagoon_ddc.impl.toml)
HANDOFF_TILE_ODB    ?= $(call handoff_file,signoff/ddc_tile.impl.toml,odb)
HANDOFF_TOP_ODB     ?= $(subst $$variant,$(HANDOFF_TOP_VARIANT),$(call handoff_file,signoff/lagoon_ddc.impl.toml,odb))

# GDS and the final report's SPEF lie beside each database
HANDOFF_TILE_GDS    ?= $(HANDOFF_TILE_ODB:.odb=.gds)
HANDOFF_TILE_SPEF   ?= $(HANDOFF_TILE_ODB:.odb=.spef)
HANDOFF_TOP_GDS     ?= $(HANDOFF_TOP_ODB:.odb=.gds)

HANDOFF_TILE_ORFS   = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile run \
                      DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(HANDOFF_WORK)/ddc_tile \
                      NUM_CORES=$(HANDOFF_CORES)
HANDOFF_TOP_ORFS    = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile run \
                      DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(HANDOFF_WORK)/lagoon_ddc \
                      NUM_CORES=$(HANDOFF_CORES)
HANDOFF_TILE_LOGS   = $(HANDOFF_WORK)/ddc_tile/logs/asap7/ddc_tile/base
HANDOFF_TOP_LOGS    = $(HANDOFF_WORK)/lagoon_ddc/logs/asap7/lagoon_ddc/base

# One openroad session, quiet unless it fails
define handoff_session
@echo "handoff: $(3)"
@$(1) RUN_LOG_NAME_STEM=$(3) $(4) > /dev/null || \
  { tail -n 20 $(2)/$(3).log; echo "handoff: $(3) failed, see $(2)/$(3).log"; exit 1; }
endef

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
HANDOFF_VIEWS = \
  $(addprefix $(HANDOFF_TILE_DIR)/,ddc_tile.lef ddc_tile_ss.lib ddc_tile_ff.lib ddc_tile.gds ddc_tile.v ddc_tile.spef) \
  $(addprefix $(HANDOFF_TOP_DIR)/,lagoon_ddc.lef lagoon_ddc_ss.lib lagoon_ddc_ff.lib lagoon_ddc.gds lagoon_ddc.v \
    lagoon_ddc_ss.spef lagoon_ddc_ff.spef lagoon_ddc_func.sdc lagoon_ddc_shift.sdc)

.PHONY: handoff handoff-inputs handoff-tile handoff-top handoff-list

handoff: handoff-inputs
	@rm -rf $(HANDOFF_TILE_DIR) $(HANDOFF_TOP_DIR)
	@$(MAKE) --no-print-directory handoff-tile
	@$(MAKE) --no-print-directory handoff-top
	@$(MAKE) --no-print-directory handoff-list

handoff-inputs:
	@echo "handoff: tile from $(HANDOFF_TILE_ODB)"
	@echo "handoff: top from $(HANDOFF_TOP_ODB)"
	@missing=0; \
	for input in "$(HANDOFF_TILE_ODB)" "$(HANDOFF_TILE_GDS)" "$(HANDOFF_TILE_SPEF)" "$(HANDOFF_TOP_ODB)" \
	    "$(HANDOFF_TOP_GDS)" "$(TOP_TILE_VIEWS)/ddc_tile_ss.lib" "$(TOP_TILE_VIEWS)/ddc_tile_ff.lib"; do \
	  [ -n "$$input" ] && [ -s "$$input" ] || { echo "handoff: no input at '$$input'"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing = 0 ]

# Tile: LEF and the SS and FF models from the script of make tile-abstract,
# then the netlist, GDS and the final report's SPEF
HANDOFF_TILE_ABSTRACT = RUN_SCRIPT=$(CURDIR)/flow/ddc_tile/abstract.tcl TILE_VIEW_ODB=$(abspath $(HANDOFF_TILE_ODB)) \
                        TILE_VIEW_SPEF=$(abspath $(HANDOFF_TILE_SPEF)) TILE_VIEW_DIR=$(HANDOFF_TILE_DIR)
HANDOFF_TILE_STEP     = RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_ODB=$(abspath $(HANDOFF_TILE_ODB)) \
                        HANDOFF_VIEW_DIR=$(HANDOFF_TILE_DIR)

handoff-tile:
	$(call handoff_session,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE_LOGS),abstract_WC,CORNERS=WC $(HANDOFF_TILE_ABSTRACT))
	$(call handoff_session,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE_LOGS),abstract_BC,CORNERS=BC $(HANDOFF_TILE_ABSTRACT))
	$(call handoff_session,$(HANDOFF_TILE_ORFS),$(HANDOFF_TILE_LOGS),netlist,CORNERS=WC HANDOFF_STEP=netlist $(HANDOFF_TILE_STEP))
	cp $(HANDOFF_TILE_GDS) $(HANDOFF_TILE_DIR)/ddc_tile.gds
	cp $(HANDOFF_TILE_SPEF) $(HANDOFF_TILE_DIR)/ddc_tile.spef

# Top: abstract, SPEF and model at SS, SPEF and model at FF, an SDC for
# each mode from both SPEFs, then the netlist and the merged GDS
HANDOFF_TOP_STEP      = RUN_SCRIPT=$(HANDOFF_SCRIPT) HANDOFF_ODB=$(abspath $(HANDOFF_TOP_ODB)) \
                        HANDOFF_VIEW_DIR=$(HANDOFF_TOP_DIR)

handoff-top:
	$(call handoff_session,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_LOGS),corner_WC,CORNERS=WC HANDOFF_STEP=corner $(HANDOFF_TOP_STEP))
	$(call handoff_session,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_LOGS),corner_BC,CORNERS=BC HANDOFF_STEP=corner $(HANDOFF_TOP_STEP))
	$(call handoff_session,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_LOGS),mode_func,HANDOFF_STEP=mode HANDOFF_MODE=func $(HANDOFF_TOP_STEP))
	$(call handoff_session,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_LOGS),mode_shift,HANDOFF_STEP=mode HANDOFF_MODE=shift $(HANDOFF_TOP_STEP))
	$(call handoff_session,$(HANDOFF_TOP_ORFS),$(HANDOFF_TOP_LOGS),netlist,CORNERS=WC HANDOFF_STEP=netlist $(HANDOFF_TOP_STEP))
	cp $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DIR)/lagoon_ddc.gds

# Every view must exist and hold its design: a MACRO, cell, module or
# DESIGN of that name, a clock for an SDC, a GDS header for a layout
handoff-list:
	@failed=0; \
	for view in $(HANDOFF_VIEWS); do \
	  design=$$(basename $$(dirname $$view)); \
	  case $$view in \
	    *.lef)  marker="^MACRO $$design\$$" ;; \
	    *.lib)  marker="^ *cell *\( *\"?$$design\"? *\)" ;; \
	    *.v)    marker="^module $$design" ;; \
	    *.spef) marker="^\*DESIGN \"$$design\"" ;; \
	    *.sdc)  marker="^create_clock" ;; \
	    *)      marker="" ;; \
	  esac; \
	  if [ ! -s $$view ]; then \
	    echo "MISS  $$view is missing or empty"; failed=$$((failed + 1)); \
	  elif [ $${view##*.} = gds ] && [ "$$(head -c 4 $$view | od -An -tx1 | tr -d ' \n')" != 00060002 ]; then \
	    echo "MISS  $$view has no GDS header"; failed=$$((failed + 1)); \
	  elif [ -n "$$marker" ] && ! grep -q -E "$$marker" $$view; then \
	    echo "MISS  $$view has no $$marker"; failed=$$((failed + 1)); \
	  else \
	    printf "%12d  %s\n" $$(stat -L -c %s $$view) $$view; \
	  fi; \
	done; \
	echo "handoff: $$failed of $(words $(HANDOFF_VIEWS)) views missing or empty"; \
	[ $$failed = 0 ]
