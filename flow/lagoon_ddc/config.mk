# ===========================================================================
# config.mk : ORFS settings of the lagoon_ddc top level
# ===========================================================================

export DESIGN_NAME  = lagoon_ddc
export PLATFORM     = asap7

TOP_FLOW           := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT           := $(abspath $(TOP_FLOW)/../..)

# ---------------------------------------------------------------------------
# Views of the macros
# ---------------------------------------------------------------------------
# The tile abstract comes from make tile-abstract. TOP_TILE_VIEWS may point
# at another set of the same files.
TOP_TILE_VIEWS     ?= $(TOP_ROOT)/build/ddc_tile/abstract
export TILE_LEF     = $(TOP_TILE_VIEWS)/ddc_tile.lef
export TILE_LIB_SS  = $(TOP_TILE_VIEWS)/ddc_tile_ss.lib
export TILE_LIB_FF  = $(TOP_TILE_VIEWS)/ddc_tile_ff.lib

SRAM_NAMES          = fakeram_256x64 fakeram7_64x256
SRAM_LEFS           = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS           = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The SRAMs have a typical view only, which stands in at both corners
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(wildcard $(TILE_LEF))
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# The tile is read for its ports only and kept as a black box, so that the
# top synthesizes before the tile abstract exists.
export SYNTH_HDL_FRONTEND     = slang
export VERILOG_FILES          = $(TOP_ROOT)/rtl/ddc_pkg.sv \
                                $(filter-out %/clock_gate.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/lib/*.sv))) \
                                $(TOP_ROOT)/flow/ddc_tile/clock_gate_icg.sv \
                                $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv)) \
                                $(sort $(wildcard $(TOP_ROOT)/rtl/tile/*.sv))
export SYNTH_BLACKBOXES       = ddc_tile
export SDC_FILE               = $(TOP_ROOT)/constraints/lagoon_ddc.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# The flow's default corner is the fast one
export CORNER                 = WC

# LVT first, so flops, clock gates and clock buffers are LVT. The stock
# adder map gives ripple half adders, 2 ns for a 32-bit counter at SS, so
# adders are left to the Kogge-Stone map and ABC.
export ASAP7_USE_VT           = LVT RVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_CANONICALIZE_TCL = $(TOP_FLOW)/synth_keep.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Two rows of four tiles with plain channels between them and a spine of
# SRAMs and logic between the rows. Each tile takes its width plus one
# channel, and the rows keep half a channel to the die edge, so the die is
#   width  = 4 x (tile width + channel)
#   height = 2 x tile height + channel + spine
# rounded up to the site and row grid. The tile abstract of 80.676 x
# 66.96 um gives a die of 354.7 x 202.0 um.
export TOP_CHANNEL            = 8
export TOP_SPINE_HEIGHT       = 60

TILE_SIZE          := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
ifneq ($(TILE_SIZE),)
DIE_SIZE           := $(shell echo $(TILE_SIZE) | awk '{ \
                        w = 4 * ($$1 + $(TOP_CHANNEL)); h = 2 * $$2 + $(TOP_CHANNEL) + $(TOP_SPINE_HEIGHT); \
                        printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27 }')
export DIE_AREA               = 0 0 $(DIE_SIZE)
export CORE_AREA              = 0 0 $(DIE_SIZE)
endif

# Macros, blockages and rows by query
export MACRO_PLACEMENT_TCL    = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 1.08
export TAPCELL_TCL            = $(TOP_FLOW)/tapcell.tcl

# Pins by edge and interface, placed in the floorplan
export IO_CONSTRAINTS         = $(TOP_FLOW)/pins.tcl

# Signals on M2 to M7, power on M8 and M9
export MIN_ROUTING_LAYER      = M2
export MIN_CLK_ROUTING_LAYER  = M4
export MAX_ROUTING_LAYER      = M7
export PDN_TCL                = $(TOP_FLOW)/pdn.tcl

# Every flop but the reset synchronizers' becomes a scan flop
export POST_FLOORPLAN_TCL     = $(TOP_FLOW)/scan_swap.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Chains are stitched once the cells have a place
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/scan_stitch.tcl
export POST_RESIZE_TCL        = $(TOP_ROOT)/flow/ddc_tile/connect.tcl
export POST_DETAIL_PLACE_TCL  = $(TOP_ROOT)/flow/ddc_tile/connect.tcl

# ---------------------------------------------------------------------------
# Timing at every stage
# ---------------------------------------------------------------------------
export CORNERS                = WC BC
export WC_LIB_FILES           = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(TILE_LIB_SS))
export BC_LIB_FILES           = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(wildcard $(TILE_LIB_FF))
export SKIP_REPORT_METRICS    = 1
