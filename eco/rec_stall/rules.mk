# ===========================================================================
# rules.mk : make targets of the REC_STALL metal-only ECO on release 1.2's top
# ===========================================================================

STALL_NAME      = rec_stall
STALL_DIR       = eco/$(STALL_NAME)
STALL_WORK      = $(BUILD)/$(STALL_NAME)
STALL_SOURCE    = $(STALL_WORK)/src
STALL_SYNTH     = $(STALL_WORK)/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v
STALL_STAMPS    = $(STALL_WORK)/stamps

.PHONY: rec-stall-source rec-stall-synth rec-stall-nets

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
# The released RTL, model, testbench and cases stay as they are. Release
# 1.1's patches and then this ECO's are applied to a copy, which its
# synthesis, bench and sign-off read.
rec-stall-source:
	rm -rf $(STALL_SOURCE)
	mkdir -p $(STALL_SOURCE)
	cp -r rtl model tb tests $(STALL_SOURCE)/
	for patch in $(sort $(wildcard $(ECO_DIR)/*.patch)) $(sort $(wildcard $(STALL_DIR)/*.patch)); do \
	  patch -s -d $(STALL_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, for the equivalence check only
# ---------------------------------------------------------------------------
STALL_VERILOG   = $(abspath $(STALL_SOURCE))/rtl/ddc_pkg.sv \
                  $(filter-out %/clock_gate.sv,$(sort $(wildcard $(STALL_SOURCE)/rtl/lib/*.sv))) \
                  $(CURDIR)/flow/ddc_tile/clock_gate_icg.sv \
                  $(sort $(wildcard $(STALL_SOURCE)/rtl/top/*.sv)) \
                  $(sort $(wildcard $(STALL_SOURCE)/rtl/tile/*.sv))

rec-stall-synth: rec-stall-source
	rm -rf $(STALL_WORK)/synth
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/lagoon_ddc/config.mk \
	  WORK_HOME=$(abspath $(STALL_WORK))/synth NUM_CORES=$(TOP_CORES) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  VERILOG_FILES='$(foreach file,$(STALL_VERILOG),$(abspath $(file)))' \
	  $(abspath $(STALL_SYNTH))

$(STALL_SYNTH): $(STALL_STAMPS)/synth
	$(MAKE) --no-print-directory rec-stall-synth

$(STALL_STAMPS)/synth: FORCE $(ECO_DIR)/rtl.patch $(STALL_DIR)/rtl.patch $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) \
                       flow/ddc_tile/clock_gate_icg.sv flow/lagoon_ddc/config.mk flow/lagoon_ddc/synth_keep.tcl \
                       constraints/lagoon_ddc.sdc
	$(stamp) '=$(TOP_DONT_USE)'

# ---------------------------------------------------------------------------
# Nets of release 1.2 for the new logic
# ---------------------------------------------------------------------------
# The synthesis difference against release 1.2's routed netlist gives the
# nets onto which the new register's next state maps, and a simulation of
# that netlist the address decodes. eco.tcl names the nets it takes.
rec-stall-nets: $(STALL_SYNTH)
	@mkdir -p $(STALL_WORK)/nets
	$(PYTHON) scripts/eco_diff.py --old $(SPARE_TOP_RESULTS)/6_final.v --new $(STALL_SYNTH) \
	  --focus $(STALL_DIR)/focus.json --prefix eco_rec_stall_ --out $(STALL_WORK)/nets/patch.json \
	  --summary $(STALL_WORK)/nets/patch.txt --work $(STALL_WORK)/nets/diff
	$(PYTHON) $(STALL_DIR)/find_nets.py --old $(SPARE_TOP_RESULTS)/6_final.v --patch $(STALL_WORK)/nets/patch.json \
	  --work $(STALL_WORK)/nets/find

# ---------------------------------------------------------------------------
# Metal-only ECO on release 1.2's routed top
# ---------------------------------------------------------------------------
# eco.tcl rewires spare cells of release 1.2's top and writes the fill
# stage of the rec_stall variant, whose final report, extraction and GDS
# ORFS then makes with release 1.2's tile views and GDS.
STALL_START     = $(SPARE_TOP_RESULTS)
STALL_RESULTS   = $(TOP_WORK)/results/asap7/lagoon_ddc/$(STALL_NAME)
STALL_REPORTS   = $(TOP_WORK)/reports/asap7/lagoon_ddc/$(STALL_NAME)
STALL_ODB       = $(STALL_RESULTS)/6_final.odb
STALL_USED      = $(STALL_RESULTS)/used_spares.txt
STALL_TOUCHED   = $(STALL_REPORTS)/touched_nets.txt
STALL_ORFS      = $(TOP_ORFS) FLOW_VARIANT=$(STALL_NAME) TOP_TILE_VIEWS=$(abspath $(SPARE_TILE_VIEWS)) \
                  TOP_TILE_GDS=$(abspath $(SPARE_TILE_RESULTS))/6_final.gds

.PHONY: rec-stall-eco rec-stall-signoff

rec-stall-eco: $(STALL_RESULTS)/6_final.gds

$(STALL_STAMPS)/eco: FORCE $(STALL_START)/6_final.odb $(STALL_DIR)/eco.tcl
	$(stamp)
$(STALL_RESULTS)/6_1_fill.odb: $(STALL_STAMPS)/eco
	@mkdir -p $(STALL_RESULTS) $(STALL_REPORTS)
	$(STALL_ORFS) run RUN_SCRIPT=$(CURDIR)/$(STALL_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  STALL_START_ODB=$(abspath $(STALL_START))/6_final.odb STALL_USED=$(abspath $(STALL_USED)) \
	  STALL_TOUCHED=$(abspath $(STALL_TOUCHED))
	cp $(STALL_START)/6_1_fill.sdc $(STALL_RESULTS)/6_1_fill.sdc

$(STALL_STAMPS)/eco_final: FORCE $(STALL_RESULTS)/6_1_fill.odb $(STALL_RESULTS)/6_1_fill.sdc \
                           $(SPARE_TILE_VIEWS)/ddc_tile.lef $(SPARE_TILE_RESULTS)/6_final.gds
	$(stamp)
$(STALL_RESULTS)/6_final.gds: $(STALL_STAMPS)/eco_final
	$(STALL_ORFS) do-6_report do-gds

STALL_BUILT    ?=
rec-stall-signoff: rec-stall-source $(if $(STALL_BUILT),,rec-stall-eco $(STALL_SYNTH))
	signoff run signoff/lagoon_ddc_rec_stall.toml -j $(TOP_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lagoon_ddc_rec_stall

# ---------------------------------------------------------------------------
# The project's checks on the ECO'd top
# ---------------------------------------------------------------------------
STALL_CHECKS    = $(BUILD)/checks/$(STALL_NAME)
STALL_HANDOFF   = $(BUILD)/handoff_$(STALL_NAME)

.PHONY: rec-stall-scan-sim rec-stall-scan-selftest rec-stall-level-targets rec-stall-clock-report \
        rec-stall-leaf-report rec-stall-flat-timing rec-stall-ndr-spacing rec-stall-rerouted rec-stall-reports \
        rec-stall-handoff

# Release 1.2's chains first, as the reference: the ECO's chains must hold
# exactly one flop more, with no chain shorter
rec-stall-scan-sim:
	$(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(SPARE_TOP_ODB) --tile-odb $(SPARE_TILE_ODB) \
	  --work $(STALL_CHECKS)/scan_sim_start --spare-prefix $(SPARE_PREFIX)
	$(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(STALL_ODB) --tile-odb $(SPARE_TILE_ODB) \
	  --work $(STALL_CHECKS)/scan_sim --spare-prefix $(SPARE_PREFIX) \
	  --reference $(STALL_CHECKS)/scan_sim_start/chains.txt --added 1

# The length comparison must fail when it expects no added flop
rec-stall-scan-selftest:
	@if $(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(STALL_ODB) --tile-odb $(SPARE_TILE_ODB) \
	    --work $(STALL_CHECKS)/scan_sim_bad --spare-prefix $(SPARE_PREFIX) \
	    --reference $(STALL_CHECKS)/scan_sim_start/chains.txt --added 0 > $(STALL_CHECKS)/scan_sim_bad.log 2>&1; then \
	  echo "rec-stall-scan-selftest: chains one flop longer passed as unchanged"; exit 1; fi
	@grep "FAIL, the chains hold +1 flops against the reference, expected +0" $(STALL_CHECKS)/scan_sim_bad.log
	@echo "rec-stall-scan-selftest: pass, the comparison fails on a wrong count"

rec-stall-level-targets:
	LEVEL_TOP_ODB=$(abspath $(STALL_ODB)) LEVEL_TILE_ODB=$(abspath $(SPARE_TILE_ODB)) \
	  $(CHECKS_OPENROAD) scripts/level_targets.tcl

rec-stall-clock-report:
	$(MAKE) --no-print-directory top-clock-report TOP_CLOCK_VARIANT=$(STALL_NAME) $(SPARE_VIEWS_ENV)

# Arrivals on the leaf net that clocks the new flop, before and after
rec-stall-leaf-report: $(STALL_RESULTS)/6_final.gds
	@mkdir -p $(STALL_CHECKS)
	echo clock_trim_238_net > $(STALL_CHECKS)/leaf_nets.txt
	for variant in $(SPARE_NAME) $(STALL_NAME); do \
	  $(TOP_ORFS) run FLOW_VARIANT=$$variant $(SPARE_VIEWS_ENV) RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/leaf_report.tcl \
	    RUN_LOG_NAME_STEM=rec_stall_leaf_report ECO_LEAF_NETS=$(abspath $(STALL_CHECKS))/leaf_nets.txt \
	    ECO_LEAF_SINKS=spare_g40_flop_0/CLK || exit 1; \
	  grep -A20 "^Leaf net" $(TOP_WORK)/logs/asap7/lagoon_ddc/$$variant/rec_stall_leaf_report.log; done

rec-stall-flat-timing:
	FLAT_TOP_ODB=$(abspath $(STALL_ODB)) FLAT_TILE_ODB=$(abspath $(SPARE_TILE_ODB)) \
	  FLAT_WORK=$(abspath $(STALL_CHECKS))/flat_timing $(SPARE_VIEWS_ENV) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# New wires closer to a clock wire than its rule's spacing, against
# release 1.2's top. Only a run without a verdict fails.
rec-stall-ndr-spacing:
	@mkdir -p $(STALL_CHECKS)
	PROBE_ODB=$(abspath $(STALL_ODB)) PROBE_REFERENCE_ODB=$(abspath $(STALL_START))/6_final.odb \
	  openroad -python -exit -no_splash -threads 1 scripts/probes/ndr_spacing.py > $(STALL_CHECKS)/ndr_spacing.log 2>&1; \
	  cat $(STALL_CHECKS)/ndr_spacing.log; grep -q -E "^ndr-spacing: (PASS|FAIL)$$" $(STALL_CHECKS)/ndr_spacing.log

# Nets of release 1.2 whose wires moved, the ECO's own counted apart
rec-stall-rerouted:
	@mkdir -p $(STALL_CHECKS)
	PROBE_ODB=$(STALL_ODB) PROBE_REFERENCE_ODB=$(STALL_START)/6_final.odb PROBE_TOUCHED=$(STALL_TOUCHED) \
	  openroad -python -exit -no_splash -threads 1 scripts/probes/rerouted_nets.py > $(STALL_CHECKS)/rerouted.log 2>&1
	@grep "^rerouted-nets" $(STALL_CHECKS)/rerouted.log

# The spare report of the top with the used spares counted apart, and the
# tile's, which the ECO leaves as it is
rec-stall-reports:
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(STALL_ODB) SPARE_LEVEL=lagoon_ddc \
	  SPARE_USED=$(abspath $(STALL_USED)) SPARE_LIST=$(abspath $(STALL_WORK))/lagoon_ddc_spares.csv
	$(MAKE) --no-print-directory spares-report SPARE_ODB=$(SPARE_TILE_ODB) SPARE_LEVEL=ddc_tile \
	  SPARE_LIST=$(abspath $(STALL_WORK))/ddc_tile_spares.csv

# Hand-off views of the ECO'd top, with release 1.2's tile and the spare
# lists
rec-stall-handoff:
	rm -rf $(STALL_HANDOFF) && mkdir -p $(STALL_HANDOFF)
	$(MAKE) --no-print-directory handoff-tile handoff-top handoff-list HANDOFF_DIR=$(STALL_HANDOFF) \
	  HANDOFF_TILE_ODB=$(SPARE_TILE_ODB) HANDOFF_TOP_ODB=$(STALL_ODB) $(SPARE_VIEWS_ENV)
	cp $(STALL_WORK)/ddc_tile_spares.csv $(STALL_HANDOFF)/ddc_tile/ddc_tile_spares.csv
	cp $(STALL_WORK)/lagoon_ddc_spares.csv $(STALL_HANDOFF)/lagoon_ddc/lagoon_ddc_spares.csv

# Own targets of the ECO: setup and hold no lower than release 1.2's, read
# from both sign-off runs' reports; the comparison must fail on a report
# whose setup fell (the first trial's 31.8 ps miss)
STALL_START_REPORT = $(BUILD)/signoff/lagoon_ddc_spares/report.json
STALL_REPORT       = $(BUILD)/signoff/lagoon_ddc_rec_stall/report.json

.PHONY: rec-stall-targets rec-stall-targets-selftest
rec-stall-targets:
	$(PYTHON) scripts/compare_figures.py --start $(STALL_START_REPORT) --eco $(STALL_REPORT)

rec-stall-targets-selftest:
	@mkdir -p $(STALL_CHECKS)
	@if $(PYTHON) scripts/compare_figures.py --start $(STALL_START_REPORT) \
	    --eco tests/cases/figures_bad/report.json > $(STALL_CHECKS)/figures_bad.log 2>&1; then \
	  echo "rec-stall-targets-selftest: a report with a setup miss passed"; exit 1; fi
	@grep "^compare-figures: FAIL, setup_slack_ns fell" $(STALL_CHECKS)/figures_bad.log
	@echo "rec-stall-targets-selftest: pass, the comparison fails on a fallen setup slack"

# The register that the port budgets count from, in release 1.2's and the
# ECO's sign-off runs at SS: the SDC takes the register nearest the mean
# clock arrival, so a new sink can move the ports' input arrival
STALL_REFERENCE_PINS = {u_reg_file.record_drop_count[129]$$_SDFF_PP0_/CLK} {u_coef_ctrl.capture[18]$$_DFF_P_/CLK}
.PHONY: rec-stall-port-reference
rec-stall-port-reference:
	@mkdir -p $(STALL_CHECKS)
	@for run in lagoon_ddc_spares lagoon_ddc_rec_stall; do \
	  PROBE_STA=$(BUILD)/signoff/$$run/timing/func/SS/sta.tcl PROBE_PINS='$(STALL_REFERENCE_PINS)' \
	    openroad -no_splash -no_init -threads 1 -exit scripts/probes/port_reference.tcl \
	    > $(STALL_CHECKS)/port_reference_$$run.log 2>&1; \
	  echo "== $$run"; grep "^port-reference" $(STALL_CHECKS)/port_reference_$$run.log || exit 1; done

# ---------------------------------------------------------------------------
# Release 1.2 from empty, then the ECO and its checks
# ---------------------------------------------------------------------------
STALL_STEPS     = $(BUILD)/steps_$(STALL_NAME)
stall_step      = scripts/step.sh $(STALL_STEPS) $(1) $(MAKE) --no-print-directory -j1 -S $(2)

.PHONY: signoff-rec-stall signoff-rec-stall-steps rec-stall-steps step-rec-stall-synth step-rec-stall-eco \
        step-rec-stall-signoff step-rec-stall-scan step-rec-stall-levels step-rec-stall-leaves step-rec-stall-clock \
        step-rec-stall-flat step-rec-stall-ndr step-rec-stall-rerouted step-rec-stall-reports step-rec-stall-handoff \
        step-rec-stall-targets

signoff-rec-stall:
	$(MAKE) --no-print-directory signoff-spares
	$(MAKE) --no-print-directory signoff-rec-stall-steps

# The ECO's steps alone, on a build folder that holds release 1.2
signoff-rec-stall-steps:
	@rm -rf $(STALL_STEPS) && mkdir -p $(STALL_STEPS)
	@scripts/memory_watch.sh $(STALL_STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j 4 rec-stall-steps; status=$$?; \
	kill $$watcher; cat $(STALL_STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff-rec-stall: peak memory in use %.1f GB\n", peak / 1024}' $(STALL_STEPS)/memory.txt; \
	exit $$status

rec-stall-steps: step-rec-stall-scan step-rec-stall-levels step-rec-stall-leaves step-rec-stall-clock \
                 step-rec-stall-flat step-rec-stall-ndr step-rec-stall-rerouted step-rec-stall-targets \
                 step-rec-stall-handoff

step-rec-stall-synth:
	$(call stall_step,rec-stall-synth,$(STALL_SYNTH) TOP_CORES=2)
step-rec-stall-eco:
	$(call stall_step,rec-stall-eco,rec-stall-eco TOP_CORES=8)
step-rec-stall-signoff: step-rec-stall-eco step-rec-stall-synth
	$(call stall_step,rec-stall-signoff,rec-stall-signoff STALL_BUILT=1 TOP_CORES=12 SIGNOFF_ARGS=--record)
step-rec-stall-scan: step-rec-stall-eco
	$(call stall_step,rec-stall-scan-sim,rec-stall-scan-sim rec-stall-scan-selftest)
step-rec-stall-levels: step-rec-stall-eco
	$(call stall_step,rec-stall-level-targets,rec-stall-level-targets)
step-rec-stall-leaves: step-rec-stall-eco
	$(call stall_step,rec-stall-leaf-report,rec-stall-leaf-report TOP_CORES=2)
step-rec-stall-clock: step-rec-stall-eco
	$(call stall_step,rec-stall-clock-report,rec-stall-clock-report TOP_CORES=2)
step-rec-stall-flat: step-rec-stall-signoff
	$(call stall_step,rec-stall-flat-timing,rec-stall-flat-timing)
step-rec-stall-ndr: step-rec-stall-eco
	$(call stall_step,rec-stall-ndr-spacing,rec-stall-ndr-spacing)
step-rec-stall-rerouted: step-rec-stall-eco
	$(call stall_step,rec-stall-rerouted,rec-stall-rerouted)
step-rec-stall-reports: step-rec-stall-eco
	$(call stall_step,rec-stall-reports,rec-stall-reports)
step-rec-stall-handoff: step-rec-stall-signoff step-rec-stall-reports
	$(call stall_step,rec-stall-handoff,rec-stall-handoff)
step-rec-stall-targets: step-rec-stall-signoff
	$(call stall_step,rec-stall-targets,rec-stall-targets-selftest rec-stall-port-reference rec-stall-targets)

# ---------------------------------------------------------------------------
# Hand mutants of the flag against the bench
# ---------------------------------------------------------------------------
# Each mutant is applied to a copy of the patched sources and must fail one
# bench run at least, while the unmutated copy passes every run.
STALL_MUTANTS      = set_dropped clear_dropped set_wins
STALL_MUTANT_CORES = 4

.PHONY: rec-stall-mutants

rec-stall-mutants: rec-stall-source
	PYTHON=$(PYTHON) STALL_MUTANT_CORES=$(STALL_MUTANT_CORES) $(STALL_DIR)/mutants.sh $(STALL_SOURCE) \
	  $(STALL_WORK)/mutants $(foreach name,$(STALL_MUTANTS),tests/cases/rec_stall_mutants/$(name).patch)

# ---------------------------------------------------------------------------
# Picture of the ECO's region
# ---------------------------------------------------------------------------
# The window holds the used group (g40) and the nets it reads. Every
# routing shape that differs from release 1.2 is red, the used spares are
# outlined in blue.
STALL_WINDOW    = 188 90 250 116
rec-stall-png:
	$(PYTHON_EXE) $(STALL_DIR)/region_png.py $(STALL_START)/6_final.gds $(STALL_RESULTS)/6_final.gds \
	  doc/rec_stall_region.png --window $(STALL_WINDOW) --spares $(STALL_WORK)/lagoon_ddc_spares.csv
