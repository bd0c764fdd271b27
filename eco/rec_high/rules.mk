# ===========================================================================
# rules.mk : make targets of the REC_HIGH ECO on the released top
# ===========================================================================

ECO_NAME       = rec_high
ECO_DIR        = eco/$(ECO_NAME)
ECO_WORK       = $(BUILD)/$(ECO_NAME)
ECO_SOURCE     = $(ECO_WORK)/src
ECO_SYNTH      = $(ECO_WORK)/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v
ECO_RESULTS    = $(TOP_WORK)/results/asap7/lagoon_ddc/$(ECO_NAME)
ECO_LOGS       = $(TOP_WORK)/logs/asap7/lagoon_ddc/$(ECO_NAME)
ECO_REPORTS    = $(TOP_WORK)/reports/asap7/lagoon_ddc/$(ECO_NAME)

.PHONY: rec-high-source rec-high-synth rec-high-diff rec-high-eco rec-high-signoff

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
# The released RTL, model, testbench and cases stay as they are. The ECO's
# patches are applied to a copy, which its synthesis and sign-off read.
rec-high-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb tests $(ECO_SOURCE)/
	for patch in $(sort $(wildcard $(ECO_DIR)/*.patch)); do \
	  patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------
# The top's own synthesis settings, on the patched copy
ECO_VERILOG    = $(abspath $(ECO_SOURCE))/rtl/ddc_pkg.sv \
                 $(filter-out %/clock_gate.sv,$(sort $(wildcard $(ECO_SOURCE)/rtl/lib/*.sv))) \
                 $(CURDIR)/flow/ddc_tile/clock_gate_icg.sv \
                 $(sort $(wildcard $(ECO_SOURCE)/rtl/top/*.sv)) \
                 $(sort $(wildcard $(ECO_SOURCE)/rtl/tile/*.sv))

rec-high-synth: rec-high-source
	rm -rf $(ECO_WORK)/synth
	$(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/lagoon_ddc/config.mk \
	  WORK_HOME=$(abspath $(ECO_WORK))/synth NUM_CORES=$(TOP_CORES) \
	  DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  VERILOG_FILES='$(foreach file,$(ECO_VERILOG),$(abspath $(file)))' \
	  $(abspath $(ECO_SYNTH))

# ---------------------------------------------------------------------------
# Difference against the released top
# ---------------------------------------------------------------------------
# The patch holds the gates of the new netlist that no net of the routed
# top already computes, and the register inputs that change.
ECO_START      = $(TOP_ECO)
ECO_PATCH      = $(ECO_WORK)/patch.json

rec-high-diff: $(ECO_PATCH)
$(ECO_PATCH): $(ECO_SYNTH) $(ECO_START)/6_final.v scripts/eco_diff.py
	$(PYTHON) scripts/eco_diff.py --old $(ECO_START)/6_final.v --new $(ECO_SYNTH) \
	  --prefix eco_rec_high_ --out $@ --summary $(ECO_WORK)/patch.txt
	cat $(ECO_WORK)/patch.txt

$(ECO_SYNTH): $(wildcard $(ECO_DIR)/*.patch) $(wildcard rtl/*/*.sv)
	$(MAKE) --no-print-directory rec-high-synth

# ---------------------------------------------------------------------------
# ECO on release 1.0's routed top
# ---------------------------------------------------------------------------
# eco.tcl writes the fill stage of the rec_high variant, whose final
# report, extraction and GDS ORFS then makes.
ECO_ORFS       = $(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME)

rec-high-eco: $(ECO_RESULTS)/6_final.gds

$(ECO_START)/6_final.v $(ECO_START)/6_final.spef:
	$(MAKE) --no-print-directory top-eco

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(ECO_DIR)/eco.tcl $(ECO_START)/6_final.spef
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=$(abspath $(ECO_START))/6_final.odb ECO_START_SPEF=$(abspath $(ECO_START))/6_final.spef \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_SCAN_FLOP=SDFHx1_ASAP7_75t_L \
	  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=10 \
	  ECO_LEAF_NETS=$(abspath $(ECO_REPORTS))/leaf_nets.txt ECO_TOUCHED_NETS=$(abspath $(ECO_REPORTS))/touched_nets.txt
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

# Clock arrivals at the sinks of the leaf nets that clock the new
# registers, in release 1.0 and after the ECO
rec-high-leaf-report: $(ECO_RESULTS)/6_final.gds
	for variant in eco $(ECO_NAME); do \
	  $(TOP_ORFS) run FLOW_VARIANT=$$variant RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/leaf_report.tcl \
	    RUN_LOG_NAME_STEM=rec_high_leaf_report ECO_LEAF_NETS=$(abspath $(ECO_REPORTS))/leaf_nets.txt || exit 1; \
	  grep -A20 "^Leaf net" $(TOP_WORK)/logs/asap7/lagoon_ddc/$$variant/rec_high_leaf_report.log; done

# ---------------------------------------------------------------------------
# Sign-off and the project's checks on the ECO'd top
# ---------------------------------------------------------------------------
ECO_ODB        = $(ECO_RESULTS)/6_final.odb
ECO_CHECKS     = $(BUILD)/checks/$(ECO_NAME)

.PHONY: rec-high-checks rec-high-scan-sim rec-high-level-targets rec-high-flat-timing rec-high-handoff rec-high-steps signoff-rec-high \
        step-rec-high-eco step-rec-high-signoff step-rec-high-scan step-rec-high-levels \
        step-rec-high-leaves step-rec-high-clock step-rec-high-flat step-rec-high-handoff

# ECO_BUILT=1 leaves out the ECO ahead of it
rec-high-signoff: $(if $(ECO_BUILT),,rec-high-eco)
	signoff run signoff/lagoon_ddc_rec_high.toml -j $(TOP_CORES) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/lagoon_ddc_rec_high

# Scan shift simulation, level targets and flat timing, which takes the
# ECO's extraction from its sign-off run
rec-high-checks: rec-high-scan-sim rec-high-level-targets rec-high-flat-timing

rec-high-scan-sim:
	$(PYTHON) scripts/scan_sim.py lagoon_ddc --odb $(ECO_ODB) --work $(ECO_CHECKS)/scan_sim

rec-high-level-targets:
	LEVEL_TOP_ODB=$(abspath $(ECO_ODB)) $(CHECKS_OPENROAD) scripts/level_targets.tcl

rec-high-flat-timing:
	FLAT_TOP_ODB=$(abspath $(ECO_ODB)) FLAT_WORK=$(abspath $(ECO_CHECKS))/flat_timing \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl

# Hand-off views of the ECO'd top. The tile's are release 1.0's, copied
# from make handoff.
ECO_HANDOFF    = $(BUILD)/handoff_$(ECO_NAME)
rec-high-handoff:
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	$(MAKE) --no-print-directory handoff-top HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_TOP_ODB=$(ECO_ODB)
	cp -r $(BUILD)/handoff/ddc_tile $(ECO_HANDOFF)/ddc_tile
	$(MAKE) --no-print-directory handoff-list HANDOFF_DIR=$(ECO_HANDOFF)

# Release 1.0 by make signoff, then the ECO, its sign-off and checks. Each
# step's time and peak memory go to steps_rec_high/steps.txt.
ECO_STEPS      = $(BUILD)/steps_$(ECO_NAME)
eco_step       = scripts/step.sh $(ECO_STEPS) $(1) $(MAKE) --no-print-directory -j1 -S $(2)

signoff-rec-high:
	$(MAKE) --no-print-directory signoff
	@rm -rf $(ECO_STEPS) && mkdir -p $(ECO_STEPS)
	@scripts/memory_watch.sh $(ECO_STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j 4 rec-high-steps; status=$$?; \
	kill $$watcher; cat $(ECO_STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff-rec-high: peak memory in use %.1f GB\n", peak / 1024}' $(ECO_STEPS)/memory.txt; \
	exit $$status

rec-high-steps: step-rec-high-scan step-rec-high-levels step-rec-high-leaves step-rec-high-clock \
                step-rec-high-flat step-rec-high-handoff

step-rec-high-eco:
	$(call eco_step,rec-high-eco,rec-high-eco TOP_CORES=12)
step-rec-high-signoff: step-rec-high-eco
	$(call eco_step,rec-high-signoff,rec-high-signoff ECO_BUILT=1 TOP_CORES=12 SIGNOFF_ARGS=--record)
step-rec-high-scan: step-rec-high-eco
	$(call eco_step,rec-high-scan-sim,rec-high-scan-sim)
step-rec-high-levels: step-rec-high-eco
	$(call eco_step,rec-high-level-targets,rec-high-level-targets)
step-rec-high-leaves: step-rec-high-eco
	$(call eco_step,rec-high-leaf-report,rec-high-leaf-report TOP_CORES=2)
step-rec-high-clock: step-rec-high-eco
	$(call eco_step,rec-high-clock-report,top-clock-report TOP_CLOCK_VARIANT=$(ECO_NAME) TOP_CORES=2)
step-rec-high-flat: step-rec-high-signoff
	$(call eco_step,rec-high-flat-timing,rec-high-flat-timing)
step-rec-high-handoff: step-rec-high-signoff
	$(call eco_step,rec-high-handoff,rec-high-handoff)
