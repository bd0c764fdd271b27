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
ECO_TIMING     = $(TOP_WORK)/results/asap7/lagoon_ddc/$(ECO_NAME)_timing
ECO_STAMPS     = $(ECO_WORK)/stamps
ECO_SETTINGS   = ECO_SCAN_FLOP=SDFHx1_ASAP7_75t_L ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=10 \
                 ECO_ROUTE_TRIES=4 ECO_SLEW_MARGIN=15 ECO_SETUP_MARGIN=30 ECO_INPUT_BUFFER=BUFx4_ASAP7_75t_R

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
# The read mux is patched by the hand-written rectify.v, and focus.json
# holds the AHB decode of 0x044 and a REC_HIGH read in blocks of patterns
# of their own, which uniform patterns almost never reach.
$(ECO_PATCH): $(ECO_STAMPS)/diff
	$(PYTHON) scripts/eco_diff.py --old $(ECO_START)/6_final.v --new $(ECO_SYNTH) \
	  --rectify $(ECO_DIR)/rectify.json --focus $(ECO_DIR)/focus.json \
	  --prefix eco_rec_high_ --out $@ --summary $(ECO_WORK)/patch.txt --work $(ECO_WORK)/diff
	cat $(ECO_WORK)/patch.txt

$(ECO_SYNTH): $(ECO_STAMPS)/synth
	$(MAKE) --no-print-directory rec-high-synth

# ---------------------------------------------------------------------------
# ECO on release 1.0's routed top
# ---------------------------------------------------------------------------
# eco.tcl writes the fill stage of the rec_high variant, whose final
# report, extraction and GDS ORFS then makes.
ECO_ORFS       = $(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME)

rec-high-eco: $(ECO_TIMING)/6_final.gds

$(ECO_START)/6_final.v $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef:
	$(MAKE) --no-print-directory top-eco

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_STAMPS)/eco
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START_ODB=$(abspath $(ECO_START))/6_final.odb ECO_START_SPEF=$(abspath $(ECO_START))/6_final.spef \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) $(ECO_SETTINGS) \
	  ECO_LOG=$(abspath $(ECO_LOGS))/6_0_eco.log \
	  ECO_LEAF_NETS=$(abspath $(ECO_REPORTS))/leaf_nets.txt ECO_TOUCHED_NETS=$(abspath $(ECO_REPORTS))/touched_nets.txt
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/eco_final
	$(ECO_ORFS) do-6_report do-gds

# The last setup misses of the routed ECO (the read mux, -10.6 ps at SS in
# the clean run) are closed by release 1.0's own timing ECO, flow
# eco.tcl, on the ECO's final database and SPEF: threshold-voltage swaps,
# which keep every wire and place. Its result is the timing variant that
# sign-off reads.

$(ECO_TIMING)/6_1_fill.odb: $(ECO_STAMPS)/timing
	@mkdir -p $(ECO_TIMING)
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME)_timing run RUN_SCRIPT=$(CURDIR)/flow/lagoon_ddc/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  TOP_ECO_ODB=$(abspath $(ECO_RESULTS))/6_final.odb TOP_ECO_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
	  TOP_ECO_LOG=$(abspath $(TOP_WORK))/logs/asap7/lagoon_ddc/$(ECO_NAME)_timing/6_0_eco.log
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_TIMING)/6_1_fill.sdc

$(ECO_TIMING)/6_final.gds: $(ECO_STAMPS)/timing_final
	$(TOP_ORFS) FLOW_VARIANT=$(ECO_NAME)_timing do-6_report do-gds

# Clock arrivals at the sinks of the leaf nets that clock the new
# registers, in release 1.0 and after the ECO
rec-high-leaf-report: $(ECO_RESULTS)/6_final.gds
	for variant in eco $(ECO_NAME)_timing; do \
	  $(TOP_ORFS) run FLOW_VARIANT=$$variant RUN_SCRIPT=$(CURDIR)/$(ECO_DIR)/leaf_report.tcl \
	    RUN_LOG_NAME_STEM=rec_high_leaf_report ECO_LEAF_NETS=$(abspath $(ECO_REPORTS))/leaf_nets.txt || exit 1; \
	  grep -A20 "^Leaf net" $(TOP_WORK)/logs/asap7/lagoon_ddc/$$variant/rec_high_leaf_report.log; done

# ---------------------------------------------------------------------------
# Stages keyed by content
# ---------------------------------------------------------------------------
# Each stage depends on a stamp of its inputs' content (the Makefile's
# stamp), so that a fresh checkout or a touched release database makes
# nothing again.
$(ECO_STAMPS)/synth: FORCE $(ECO_DIR)/rtl.patch $(sort $(wildcard rtl/*.sv rtl/*/*.sv)) flow/ddc_tile/clock_gate_icg.sv \
                     flow/lagoon_ddc/config.mk flow/lagoon_ddc/synth_keep.tcl constraints/lagoon_ddc.sdc
	$(stamp) '=$(TOP_DONT_USE)'
$(ECO_STAMPS)/diff: FORCE $(ECO_SYNTH) $(ECO_START)/6_final.v scripts/eco_diff.py \
                    $(addprefix $(ECO_DIR)/,rectify.v rectify.json focus.json)
	$(stamp)
$(ECO_STAMPS)/eco: FORCE $(ECO_PATCH) $(ECO_DIR)/eco.tcl $(ECO_START)/6_final.odb $(ECO_START)/6_final.spef \
                   $(TOP_RESULTS)/6_final.sdc constraints/lagoon_ddc.sdc
	$(stamp) '=$(ECO_SETTINGS)'
$(ECO_STAMPS)/eco_final: FORCE $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc $(TOP_TILE_GDS) \
                         $(TOP_TILE_VIEWS)/ddc_tile.lef
	$(stamp)
$(ECO_STAMPS)/timing: FORCE $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
                      flow/lagoon_ddc/eco.tcl
	$(stamp)
$(ECO_STAMPS)/timing_final: FORCE $(ECO_TIMING)/6_1_fill.odb $(ECO_TIMING)/6_1_fill.sdc $(TOP_TILE_GDS) \
                            $(TOP_TILE_VIEWS)/ddc_tile.lef
	$(stamp)

# ---------------------------------------------------------------------------
# Sign-off and the project's checks on the ECO'd top
# ---------------------------------------------------------------------------
ECO_ODB        = $(ECO_TIMING)/6_final.odb
ECO_CHECKS     = $(BUILD)/checks/$(ECO_NAME)

.PHONY: rec-high-east-end-png rec-high-diff-selftest rec-high-ndr-spacing rec-high-checks rec-high-scan-sim rec-high-level-targets rec-high-flat-timing rec-high-handoff rec-high-steps signoff-rec-high signoff-rec-high-steps \
        step-rec-high-eco step-rec-high-signoff step-rec-high-scan step-rec-high-levels \
        step-rec-high-leaves step-rec-high-clock step-rec-high-ndr step-rec-high-flat step-rec-high-handoff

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

# New wires of the ECO that come closer to a clock wire than its
# non-default rule's spacing, counted against release 1.0's top. The count
# is a figure of the run record: only a run without a verdict fails here.
rec-high-ndr-spacing:
	@mkdir -p $(ECO_CHECKS)
	PROBE_ODB=$(abspath $(ECO_ODB)) PROBE_REFERENCE_ODB=$(abspath $(ECO_START))/6_final.odb \
	  openroad -python -exit -no_splash -threads 1 scripts/probes/ndr_spacing.py > $(ECO_CHECKS)/ndr_spacing.log 2>&1; \
	  cat $(ECO_CHECKS)/ndr_spacing.log; grep -q -E "^ndr-spacing: (PASS|FAIL)$$" $(ECO_CHECKS)/ndr_spacing.log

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
	$(MAKE) --no-print-directory signoff-rec-high-steps

# The ECO's steps alone, on a build folder that holds release 1.0
signoff-rec-high-steps:
	@rm -rf $(ECO_STEPS) && mkdir -p $(ECO_STEPS)
	@scripts/memory_watch.sh $(ECO_STEPS)/memory.txt & watcher=$$!; \
	$(MAKE) --no-print-directory -k -j 4 rec-high-steps; status=$$?; \
	kill $$watcher; cat $(ECO_STEPS)/steps.txt; \
	awk '$$2 > peak {peak = $$2} END {printf "signoff-rec-high: peak memory in use %.1f GB\n", peak / 1024}' $(ECO_STEPS)/memory.txt; \
	exit $$status

rec-high-steps: step-rec-high-scan step-rec-high-levels step-rec-high-leaves step-rec-high-clock \
                step-rec-high-ndr step-rec-high-flat step-rec-high-handoff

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
	$(call eco_step,rec-high-clock-report,top-clock-report TOP_CLOCK_VARIANT=$(ECO_NAME)_timing TOP_CORES=2)
step-rec-high-ndr: step-rec-high-eco
	$(call eco_step,rec-high-ndr-spacing,rec-high-ndr-spacing)
step-rec-high-flat: step-rec-high-signoff
	$(call eco_step,rec-high-flat-timing,rec-high-flat-timing)
step-rec-high-handoff: step-rec-high-signoff
	$(call eco_step,rec-high-handoff,rec-high-handoff)

# ---------------------------------------------------------------------------
# The difference tool on bad inputs
# ---------------------------------------------------------------------------
# It must fail on a patch with one cell dropped, on a netlist it can't
# read and on a rectification that names no register.
rec-high-diff-selftest: $(ECO_SYNTH) $(ECO_START)/6_final.v
	@mkdir -p $(ECO_WORK)/selftest
	@if $(PYTHON) scripts/eco_diff.py --old $(ECO_START)/6_final.v --new $(ECO_SYNTH) \
	    --rectify $(ECO_DIR)/rectify.json --focus $(ECO_DIR)/focus.json --break 5 \
	    --out $(ECO_WORK)/selftest/broken.json --summary $(ECO_WORK)/selftest/broken.txt \
	    --work $(ECO_WORK)/selftest/work > $(ECO_WORK)/selftest/broken.log 2>&1; then \
	  echo "rec-high-diff-selftest: a patch without one of its cells passed"; exit 1; fi
	@grep "^Verification: FAIL" $(ECO_WORK)/selftest/broken.txt
	@if $(PYTHON) scripts/eco_diff.py --old $(ECO_START)/6_final.v --new tests/cases/eco_diff_bad/truncated.v \
	    --out $(ECO_WORK)/selftest/truncated.json --summary $(ECO_WORK)/selftest/truncated.txt \
	    --work $(ECO_WORK)/selftest/work > $(ECO_WORK)/selftest/truncated.log 2>&1; then \
	  echo "rec-high-diff-selftest: a truncated netlist passed"; exit 1; fi
	@grep "^eco-diff: FAIL" $(ECO_WORK)/selftest/truncated.log
	@if $(PYTHON) scripts/eco_diff.py --old $(ECO_START)/6_final.v --new $(ECO_SYNTH) \
	    --rectify tests/cases/eco_diff_bad/rectify_unknown.json \
	    --out $(ECO_WORK)/selftest/unknown.json --summary $(ECO_WORK)/selftest/unknown.txt \
	    --work $(ECO_WORK)/selftest/work > $(ECO_WORK)/selftest/unknown.log 2>&1; then \
	  echo "rec-high-diff-selftest: a rectification of an unknown register passed"; exit 1; fi
	@grep "^eco-diff: FAIL" $(ECO_WORK)/selftest/unknown.log
	@echo "rec-high-diff-selftest: pass, the tool fails on each bad input"

# ---------------------------------------------------------------------------
# Picture of the spine's east end, release 1.0 above the ECO's top
# ---------------------------------------------------------------------------
# Both GDS are drawn at 2,400 px (6.6 px/um) and cut to x 180 to 364 um,
# y 80 to 130 um. Pixels that differ are marked red on the ECO's half.
ECO_PICTURE    = $(ECO_WORK)/picture
rec-high-east-end-png:
	@mkdir -p $(ECO_PICTURE)
	$(PYTHON_EXE) scripts/layout_png.py $(ECO_START)/6_final.gds $(ECO_PICTURE)/before.png --width 2400
	$(PYTHON_EXE) scripts/layout_png.py $(ECO_TIMING)/6_final.gds $(ECO_PICTURE)/after.png --width 2400
	convert $(ECO_PICTURE)/before.png -crop 1212x330+1188+475 +repage $(ECO_PICTURE)/before_east.png
	convert $(ECO_PICTURE)/after.png -crop 1212x330+1188+475 +repage $(ECO_PICTURE)/after_east.png
	-compare $(ECO_PICTURE)/before_east.png $(ECO_PICTURE)/after_east.png -highlight-color red \
	  -lowlight-color none -compose src-over $(ECO_PICTURE)/difference.png
	convert $(ECO_PICTURE)/after_east.png $(ECO_PICTURE)/difference.png -composite $(ECO_PICTURE)/after_marked.png
	convert $(ECO_PICTURE)/before_east.png $(ECO_PICTURE)/after_marked.png -append -resize 900x -strip -colors 128 \
	  doc/rec_high_east_end.png
