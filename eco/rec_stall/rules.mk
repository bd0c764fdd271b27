# ===========================================================================
# rules.mk : make targets of the REC_STALL metal-only ECO on release 1.2's top
# ===========================================================================

STALL_NAME      = rec_stall
STALL_DIR       = eco/$(STALL_NAME)
STALL_WORK      = $(BUILD)/$(STALL_NAME)
STALL_SOURCE    = $(STALL_WORK)/src
STALL_SYNTH     = $(STALL_WORK)/synth/results/asap7/lagoon_ddc/base/1_2_yosys.v
STALL_STAMPS    = $(STALL_WORK)/stamps

.PHONY: rec-stall-source rec-stall-synth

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
