# ===========================================================================
# hold_mend.tcl : delay cells for the hold endpoints that repair leaves
# ===========================================================================
# Sourced by eco.tcl after repair_timing, with TOP_ECO_HOLD_MARGIN and
# TOP_ECO_SETUP_MARGIN in ps.

# repair_timing buffers an endpoint's own net, and leaves an endpoint
# (RSZ-0064) whose other fan-in has little setup slack: in the routed top,
# a reset path shares the last gate of the rec_ready path into rec_valid.
# Delay cells then go on the input pin of that path nearest the endpoint
# whose own setup slack can pay for them, so that only this branch slows.
# A BUFx2 adds about 12 ps at FF and 25 at SS, so a pin needs three times
# the missing hold in setup slack.
proc top_hold_pin {path need} {
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [llength [get_ports -quiet $name]]} {
      continue
    }
    if {[get_property $pin slack_max] >= $::env(TOP_ECO_SETUP_MARGIN) + 3.0 * $need} {
      return $pin
    }
  }
  return ""
}
set margin $::env(TOP_ECO_HOLD_MARGIN)
set mended 0
# Names only: an edit invalidates the paths that STA gave before it
set endpoints {}
foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100 -endpoint_path_count 1 -slack_max $margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
utl::info FLW 933 "[llength $endpoints] hold endpoints below $margin ps after repair_timing."
foreach end $endpoints {
  for {set step 0} {$step < 8} {incr step} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $end]] 0]
    set slack [get_property $path slack]
    if {$slack >= $margin} {
      break
    }
    set pin [top_hold_pin $path [expr {$margin - $slack}]]
    if {$pin eq ""} {
      utl::warn FLW 934 [format "No input pin on the hold path to %s has the setup slack for a delay cell (hold %.1f ps)." $end $slack]
      break
    }
    incr mended
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
    utl::info FLW 935 [format "Delay cell eco_hold_%d on %s for %s (hold %.1f ps)." $mended [get_full_name $pin] $end $slack]
  }
}

