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
SPARE_PREFIX        = spare_

# Grid origin and pitch in um, then columns and lines (specification,
# section 14)
SPARE_TILE_GRID     = 9.158 9.18 16.157 16.2 5 4
SPARE_TOP_GRID      = 1.9 76 15 25 25 3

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

# ---------------------------------------------------------------------------
# Checks of both levels with spares
# ---------------------------------------------------------------------------
SPARE_CHECKS        = $(BUILD)/checks/$(SPARE_NAME)
SPARE_HANDOFF       = $(BUILD)/handoff_$(SPARE_NAME)
SPARE_VIEWS_ENV     = TOP_TILE_VIEWS=$(abspath $(SPARE_TILE_VIEWS)) TOP_TILE_GDS=$(abspath $(SPARE_TILE_RESULTS))/6_final.gds

.PHONY: spares-rerouted spares-scan-sim spares-level-targets spares-clock-report spares-flat-timing spares-ndr-spacing \
        spares-reports spares-handoff

spares-scan-sim:
	$(PYTHON) scripts/scan_sim.py ddc_tile --odb $(SPARE_TILE_ODB) --work $(SPARE_CHECKS)/scan_sim_tile \
	  --spare-prefix $(SPARE_PREFIX)
	$(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(SPARE_TOP_ODB) --tile-odb $(SPARE_TILE_ODB) \
	  --work $(SPARE_CHECKS)/scan_sim_top --spare-prefix $(SPARE_PREFIX)

spares-level-targets:
	LEVEL_TOP_ODB=$(abspath $(SPARE_TOP_ODB)) LEVEL_TILE_ODB=$(abspath $(SPARE_TILE_ODB)) \
	  $(CHECKS_OPENROAD) scripts/level_targets.tcl

spares-clock-report:
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_VARIANT=$(SPARE_NAME) $(SPARE_VIEWS_ENV)

spares-flat-timing:
	FLAT_TOP_ODB=$(abspath $(SPARE_TOP_ODB)) FLAT_TILE_ODB=$(abspath $(SPARE_TILE_ODB)) \
	  FLAT_WORK=$(abspath $(SPARE_CHECKS))/flat_timing $(SPARE_VIEWS_ENV) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# New wires that come closer to a clock wire than its rule's spacing, on
# each level against its start. Only a run without a verdict fails.
spares-ndr-spacing:
	@mkdir -p $(SPARE_CHECKS)
	@for level in tile top; do \
	  if [ $$level = tile ]; then odb=$(SPARE_TILE_ODB); start=$(SPARE_TILE_START)/6_final.odb; \
	  else odb=$(SPARE_TOP_ODB); start=$(SPARE_TOP_START)/6_final.odb; fi; \
	  PROBE_ODB=$$odb PROBE_REFERENCE_ODB=$$start \
	    openroad -python -exit -no_splash -threads 1 scripts/probes/ndr_spacing.py > $(SPARE_CHECKS)/ndr_spacing_$$level.log 2>&1; \
	  echo "== $$level"; cat $(SPARE_CHECKS)/ndr_spacing_$$level.log; \
	  grep -q -E "^ndr-spacing: (PASS|FAIL)$$" $(SPARE_CHECKS)/ndr_spacing_$$level.log || exit 1; done

# Nets of each level's start whose wires the router moved for a tie net
spares-rerouted:
	@mkdir -p $(SPARE_CHECKS)
	PROBE_ODB=$(SPARE_TILE_ODB) PROBE_REFERENCE_ODB=$(SPARE_TILE_START)/6_final.odb \
	  openroad -python -exit -no_splash -threads 1 scripts/probes/rerouted_nets.py > $(SPARE_CHECKS)/rerouted_tile.log 2>&1
	PROBE_ODB=$(SPARE_TOP_ODB) PROBE_REFERENCE_ODB=$(SPARE_TOP_START)/6_final.odb \
	  openroad -python -exit -no_splash -threads 1 scripts/probes/rerouted_nets.py > $(SPARE_CHECKS)/rerouted_top.log 2>&1
	@grep -h "^rerouted-nets" $(SPARE_CHECKS)/rerouted_tile.log $(SPARE_CHECKS)/rerouted_top.log

# Count, kinds, reach and leakage of the spares on each level, with the
# spare-cell lists for integration
spares-reports:
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(SPARE_TILE_ODB) SPARE_LEVEL=ddc_tile
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(SPARE_TOP_ODB) SPARE_LEVEL=lagoon_ddc

# Hand-off views of both levels with spares, and the spare-cell lists
spares-handoff:
	rm -rf $(SPARE_HANDOFF) && mkdir -p $(SPARE_HANDOFF)
	$(MAKE) --no-print-directory handoff-tile handoff-top handoff-list HANDOFF_DIR=$(SPARE_HANDOFF) \
	  HANDOFF_TILE_ODB=$(SPARE_TILE_ODB) HANDOFF_TOP_ODB=$(SPARE_TOP_ODB) $(SPARE_VIEWS_ENV)
	cp $(SPARE_WORK)/ddc_tile_spares.csv $(SPARE_HANDOFF)/ddc_tile/ddc_tile_spares.csv
	cp $(SPARE_WORK)/lagoon_ddc_spares.csv $(SPARE_HANDOFF)/lagoon_ddc/lagoon_ddc_spares.csv

# ---------------------------------------------------------------------------
# Releases 1.0 and 1.1, then both spare ECOs and their checks
# ---------------------------------------------------------------------------
# Each step's time and peak memory go to steps_spares/steps.txt
SPARE_STEPS         = $(BUILD)/steps_$(SPARE_NAME)
spare_step          = scripts/step.sh $(SPARE_STEPS) $(1) $(MAKE) --no-print-directory -j1 -S $(2)

.PHONY: signoff-spares signoff-spares-steps spares-steps step-spares-tile-eco step-spares-tile-views \
        step-spares-tile-signoff step-spares-top-eco step-spares-top-signoff step-spares-scan step-spares-levels \
        step-spares-clock step-spares-flat step-spares-reports step-spares-ndr step-spares-rerouted step-spares-handoff

signoff-spares:
	$(MAKE) --no-print-directory signoff-rec-high
	$(MAKE) --no-print-directory signoff-spares-steps

# The spares' steps alone, on a build folder that holds releases 1.0 and 1.1
signoff-spares-steps:
	@rm -rf $(SPARE_STEPS) && mkdir -p $(SPARE_STEPS)
	@scripts/memory_watch.sh $(SPARE_STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j 4 spares-steps; status=$$?; \
	kill $$watcher; cat $(SPARE_STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff-spares: peak memory in use %.1f GB\n", peak / 1024}' $(SPARE_STEPS)/memory.txt; \
	exit $$status

spares-steps: step-spares-scan step-spares-levels step-spares-clock step-spares-flat step-spares-reports \
              step-spares-ndr step-spares-rerouted step-spares-handoff

step-spares-tile-eco:
	$(call spare_step,spares-tile-eco,spares-tile-eco TILE_CORES=4)
step-spares-tile-views: step-spares-tile-eco
	$(call spare_step,spares-tile-views,spares-tile-views TILE_CORES=4)
step-spares-tile-signoff: step-spares-tile-eco
	$(call spare_step,spares-tile-signoff,spares-tile-signoff SPARE_BUILT=1 TILE_SIGNOFF_JOBS=4 SIGNOFF_ARGS=--record)
step-spares-top-eco: step-spares-tile-views
	$(call spare_step,spares-top-eco,spares-top-eco TOP_CORES=8)
step-spares-top-signoff: step-spares-top-eco step-spares-tile-signoff
	$(call spare_step,spares-top-signoff,spares-top-signoff SPARE_BUILT=1 TOP_CORES=12 SIGNOFF_ARGS=--record)
step-spares-scan: step-spares-top-eco
	$(call spare_step,spares-scan-sim,spares-scan-sim)
step-spares-levels: step-spares-top-eco
	$(call spare_step,spares-level-targets,spares-level-targets)
step-spares-clock: step-spares-top-eco
	$(call spare_step,spares-clock-report,spares-clock-report TOP_CORES=2)
step-spares-flat: step-spares-top-signoff
	$(call spare_step,spares-flat-timing,spares-flat-timing)
step-spares-reports: step-spares-top-eco
	$(call spare_step,spares-reports,spares-reports)
step-spares-ndr: step-spares-top-eco
	$(call spare_step,spares-ndr-spacing,spares-ndr-spacing)
step-spares-rerouted: step-spares-top-eco
	$(call spare_step,spares-rerouted,spares-rerouted)
step-spares-handoff: step-spares-top-signoff step-spares-reports
	$(call spare_step,spares-handoff,spares-handoff)

# Pictures of both levels with the groups marked, for the run record
spares-png:
	$(PYTHON_EXE) scripts/layout_png.py $(SPARE_TILE_RESULTS)/6_final.gds doc/spares_tile.png --width 500 \
	  --spares $(SPARE_WORK)/ddc_tile_spares.csv
	$(PYTHON_EXE) scripts/layout_png.py $(SPARE_TOP_RESULTS)/6_final.gds doc/spares_top.png --width 900 \
	  --spares $(SPARE_WORK)/lagoon_ddc_spares.csv
