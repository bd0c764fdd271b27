# ===========================================================================
# utilization.mk : tile settings with the core at 48% utilization
# ===========================================================================

# A deliberate bad input of the floorplan check: the same tile in a core
# 7.56 um taller, so trial synthesis fills 48% of it and the drawn die no
# longer matches the settings.
include $(dir $(lastword $(MAKEFILE_LIST)))/../../../flow/ddc_tile/config.mk

export DIE_AREA  = 0 0 82.944 74.52
export CORE_AREA = 1.08 1.08 81.864 73.44
