# ===========================================================================
# eco.tcl : timing repair on the routed top, rerouting what moved
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_ODB)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# The final report's extraction, read for each corner on its own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
utl::info FLW 931 [format "Routed top: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps, %d slew and %d capacitance violations." \
  $setup $hold [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $slew $capacitance]

# Nothing to repair: the routed database passes through as it is
if {$setup >= $::env(TOP_ECO_SETUP_MARGIN) && $hold >= $::env(TOP_ECO_HOLD_MARGIN) && $slew == 0 && $capacitance == 0} {
  utl::info FLW 932 "Nothing below the ECO margins, the routed top is taken as it is."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Every cell's place and master, and every net's pins, before the edits
proc snapshot {} {
  set cells [dict create]
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
remove_fillers
lassign [snapshot] cells_before nets_before
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)

# Detailed routes carry more capacitance than the global routes that the
# flow's repair read: sign-off at SS found 45 pins over the 320 ps slew
# limit of the Liberty views on the routed top (worst 729 ps). The margin
# leaves room between this extraction and sign-off's.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
utl::info FLW 936 [format "After repair_design: %d slew and %d capacitance violations." \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_last_gasp
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

source [file join [file dirname [info script]] hold_mend.tcl]

# Cells that were there keep their place; only new and resized ones move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net whose pins changed, moved or were resized go, so that
# the router makes them again
lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name entry} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $entry} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "ECO changed [expr {[dict size $cells_after] - [dict size $cells_before]}] cells net, rerouting [dict size $touched] nets."

# ---------------------------------------------------------------------------
# Reroute and fill
# ---------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# Open: on the routed top this stops in its first iteration with DRT-1231
# (no access point) on the SE pin of an untouched flop,
# u_rec_merge.gen_first[2].u_merge.gen_side[1].gen_slot[1].value[25], whose
# neighbourhood the ECO leaves as it was. Unrouting the nets of every cell
# within 2 um of a changed cell, and a free site beside each moved cell,
# did not change that (run lagoon_ddc-07).
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
