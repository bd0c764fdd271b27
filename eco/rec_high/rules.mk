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
