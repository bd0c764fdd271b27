# ===========================================================================
# ndr_markers.tcl : the routed top read back by a new detailed-router session
# ===========================================================================
# Probe behind the ECO's handling of the clock nets' non-default rules
# (run lagoon_ddc-10): routes the routed top again for two iterations with
# nothing changed but its fillers removed, and writes the router's markers.
# PROBE_CLEAR_NDR=1 clears every net's non-default rule first.
# Environment: PROBE_ODB, PROBE_OUT, PROBE_THREADS, PROBE_CLEAR_NDR.
read_db $::env(PROBE_ODB)
set_thread_count $::env(PROBE_THREADS)
remove_fillers
if {$::env(PROBE_CLEAR_NDR)} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "ndr-markers: cleared the non-default rule of $cleared nets"
}
file mkdir $::env(PROBE_OUT)
detailed_route -output_drc $::env(PROBE_OUT)/drc.rpt -droute_end_iter 1 -verbose 1
