# ===========================================================================
# place_run.tcl : spare groups on a detail-placed database alone
# ===========================================================================

read_db $::env(SPARE_PLACE_START_ODB)
source [file dirname [file normalize [info script]]]/place.tcl
write_db $::env(SPARE_PLACE_ODB)
