# ===========================================================================
# rules.mk : make targets of the spare-cell ECO on both levels
# ===========================================================================

SPARE_NAME          = spares
SPARE_DIR           = eco/spares
SPARE_WORK          = $(BUILD)/spares
SPARE_STAMPS        = $(SPARE_WORK)/stamps
SPARE_GROUPS        = $(SPARE_DIR)/groups.json
SPARE_SCRIPTS       = $(addprefix $(SPARE_DIR)/,wire_map.py spares.tcl route.tcl)
SPARE_FLOP          = SDFHx1_ASAP7_75t_L

# Grid origin and pitch in um (specification, section 14)
SPARE_TILE_GRID     = 11.178 9.18 20.196 16.2
SPARE_TOP_GRID      = 0 0.961 17.7352 20

# A run keeps clear of other nets' M2 only within this distance (um) of
# its point
SPARE_RUN_REACH     = 10

.PHONY: spares-tile-eco spares-tile-views spares-tile-signoff spares-top-eco spares-top-signoff

# The wires over the rows, the groups placed beside them with their tie
# nets' guides, then the tie nets routed: $(call spare_eco,ORFS,START,RESULTS,GRID)
define spare_eco
SPARE_START_ODB=$(2) SPARE_WIRE_MAP=$(abspath $(3))/wire_map.txt SPARE_FLOP_MAP=$(abspath $(3))/flop_map.txt \
  SPARE_FLOP_MASTER=$(SPARE_FLOP) openroad -python -exit -no_splash -threads 1 $(SPARE_DIR)/wire_map.py
$(1) run RUN_SCRIPT=$(CURDIR)/$(SPARE_DIR)/spares.tcl RUN_LOG_NAME_STEM=6_0_spares SPARE_START_ODB=$(2) \
  SPARE_GROUPS=$(abspath $(SPARE_GROUPS)) SPARE_GRID='$(4)' \
  SPARE_WIRE_MAP=$(abspath $(3))/wire_map.txt SPARE_FLOP_MAP=$(abspath $(3))/flop_map.txt SPARE_RUN_REACH=$(SPARE_RUN_REACH)
$(1) run RUN_SCRIPT=$(CURDIR)/$(SPARE_DIR)/route.tcl RUN_LOG_NAME_STEM=6_0_route \
  SPARE_PLACED_ODB=$(abspath $(3))/6_0_spares_placed.odb
endef

# ---------------------------------------------------------------------------
# Tile: spares in release 1.0's routed tile
# ---------------------------------------------------------------------------
SPARE_TILE_START    = $(TILE_ECO)
SPARE_TILE_RESULTS  = $(TILE_RUNS)/$(SPARE_NAME)
SPARE_TILE_ODB      = $(SPARE_TILE_RESULTS)/6_final.odb
SPARE_TILE_VIEWS    = $(TILE_WORK)/abstract_$(SPARE_NAME)
SPARE_TILE_ORFS     = $(TILE_ORFS) FLOW_VARIANT=$(SPARE_NAME)

spares-tile-eco: $(SPARE_TILE_RESULTS)/6_final.gds

$(SPARE_TILE_START)/6_final.odb $(SPARE_TILE_START)/6_1_fill.sdc:
	$(MAKE) --no-print-directory tile-eco

$(SPARE_STAMPS)/tile: FORCE $(SPARE_TILE_START)/6_final.odb $(SPARE_TILE_START)/6_1_fill.sdc $(SPARE_GROUPS) $(SPARE_SCRIPTS)
	$(stamp) '=$(SPARE_TILE_GRID) $(SPARE_FLOP) $(SPARE_RUN_REACH)'
$(SPARE_TILE_RESULTS)/6_1_fill.odb: $(SPARE_STAMPS)/tile
	@mkdir -p $(SPARE_TILE_RESULTS)
	$(call spare_eco,$(SPARE_TILE_ORFS),$(abspath $(SPARE_TILE_START))/6_final.odb,$(SPARE_TILE_RESULTS),$(SPARE_TILE_GRID))
	cp $(SPARE_TILE_START)/6_1_fill.sdc $(SPARE_TILE_RESULTS)/6_1_fill.sdc

$(SPARE_STAMPS)/tile_final: FORCE $(SPARE_TILE_RESULTS)/6_1_fill.odb $(SPARE_TILE_RESULTS)/6_1_fill.sdc
	$(stamp)
$(SPARE_TILE_RESULTS)/6_final.gds: $(SPARE_STAMPS)/tile_final
	$(SPARE_TILE_ORFS) do-6_report do-gds

# LEF and the SS, TT and FF models, one session a corner
$(SPARE_STAMPS)/tile_views: FORCE $(SPARE_TILE_RESULTS)/6_final.gds $(SPARE_TILE_ODB) $(TILE_FLOW_DIR)/abstract.tcl
	$(stamp)
$(SPARE_TILE_VIEWS)/ddc_tile.lef: $(SPARE_STAMPS)/tile_views
	$(MAKE) --no-print-directory tile-abstract TILE_BUILT=1 TILE_ABSTRACT_ODB=$(SPARE_TILE_ODB) \
	  TILE_VIEW_DIR=$(abspath $(SPARE_TILE_VIEWS))
spares-tile-views: $(SPARE_TILE_VIEWS)/ddc_tile.lef

SPARE_BUILT        ?=
spares-tile-signoff: $(if $(SPARE_BUILT),,spares-tile-eco)
	signoff run signoff/ddc_tile_spares.toml -j $(TILE_SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ddc_tile_spares

# ---------------------------------------------------------------------------
# Top: spares in release 1.1's routed top, with the new tiles
# ---------------------------------------------------------------------------
SPARE_TOP_START     = $(ECO_TIMING)
SPARE_TOP_RESULTS   = $(TOP_WORK)/results/asap7/lagoon_ddc/$(SPARE_NAME)
SPARE_TOP_ODB       = $(SPARE_TOP_RESULTS)/6_final.odb
SPARE_TOP_ORFS      = $(TOP_ORFS) FLOW_VARIANT=$(SPARE_NAME) TOP_TILE_VIEWS=$(abspath $(SPARE_TILE_VIEWS)) \
                      TOP_TILE_GDS=$(abspath $(SPARE_TILE_RESULTS))/6_final.gds

spares-top-eco: $(SPARE_TOP_RESULTS)/6_final.gds

$(SPARE_TOP_START)/6_final.odb:
	$(MAKE) --no-print-directory rec-high-eco

$(SPARE_STAMPS)/top: FORCE $(SPARE_TOP_START)/6_final.odb $(SPARE_GROUPS) $(SPARE_SCRIPTS)
	$(stamp) '=$(SPARE_TOP_GRID) $(SPARE_FLOP) $(SPARE_RUN_REACH)'
$(SPARE_TOP_RESULTS)/6_1_fill.odb: $(SPARE_STAMPS)/top
	@mkdir -p $(SPARE_TOP_RESULTS)
	$(call spare_eco,$(SPARE_TOP_ORFS),$(abspath $(SPARE_TOP_START))/6_final.odb,$(SPARE_TOP_RESULTS),$(SPARE_TOP_GRID))
	cp $(TOP_RESULTS)/6_final.sdc $(SPARE_TOP_RESULTS)/6_1_fill.sdc

$(SPARE_STAMPS)/top_final: FORCE $(SPARE_TOP_RESULTS)/6_1_fill.odb $(SPARE_TOP_RESULTS)/6_1_fill.sdc \
                           $(SPARE_TILE_VIEWS)/ddc_tile.lef $(SPARE_TILE_RESULTS)/6_final.gds
	$(stamp)
$(SPARE_TOP_RESULTS)/6_final.gds: $(SPARE_STAMPS)/top_final
	$(SPARE_TOP_ORFS) do-6_report do-gds

spares-top-signoff: $(if $(SPARE_BUILT),,spares-top-eco)
	signoff run signoff/lagoon_ddc_spares.toml -j $(TOP_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lagoon_ddc_spares
