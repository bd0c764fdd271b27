# ===========================================================================
# eco.tcl : timing repair on the routed top, rerouting what moved
# ===========================================================================
# The power and area recovery's own copy of the top's ECO
# (flow/lagoon_ddc/eco.tcl, which release 1.3 and the 1.2 GHz grade keep).
# Three changes, from run lagoon_ddc-17, where repair_design put a BUFx2 on
# the 29.5 fF wire from scan_in[9] to u_tile_4 on wire load models and
# that buffer took 131.2 ps at sign-off:
# - repair reads global-route parasitics;
# - slew repair and setup repair may not insert or size to the weakest
#   buffers (BUFx2, BUFx3), so that what they insert drives a routed wire;
# - hold repair takes the kit's delay cells (flow/grade_lp/hold_cells.tcl),
#   on global routes and again on the extraction.
# The routed result is not extracted here: extract_parasitics drops the
# router's patches, and the top of run lagoon_ddc-18 then failed sign-off's
# routing (Min_Area) and lvs checks.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The typical corner is loaded too. Its 60 ps limit at the tile inputs
# binds nets that the slow corner's 90 ps passes: sign-off of run
# lagoon_ddc-19 read four tile inputs at 63 to 64 ps at TT only.
set ::env(CORNERS) "$::env(CORNERS) TC"
set ::env(TC_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) \
                           [regsub {_ss\.lib$} $::env(TILE_LIB_SS) _tt.lib]]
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
# Worst setup and hold in ps and the slew and capacitance violations, and
# whether they meet the ECO's margins
proc figures {} {
  return [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
proc margins_met {setup hold slew capacitance} {
  return [expr {$setup >= $::env(TOP_ECO_SETUP_MARGIN) && $hold >= $::env(TOP_ECO_HOLD_MARGIN)
                && $slew == 0 && $capacitance == 0}]
}

lassign [figures] setup hold slew capacitance
utl::info FLW 931 [format "Routed top: worst setup %.1f ps, worst hold %.1f ps, setup TNS %.1f ps, %d slew and %d capacitance violations." \
  $setup $hold [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $slew $capacitance]

# Nothing to repair: the routed database passes through as it is
if {[margins_met $setup $hold $slew $capacitance]} {
  utl::info FLW 932 "Nothing below the ECO margins, the routed top is taken as it is."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# ---------------------------------------------------------------------------
# Threshold voltage swaps
# ---------------------------------------------------------------------------
# ASAP7's flavours share their layout, so an RVT cell on a failing setup
# path, or driving a pin over its slew limit, can become its LVT twin
# without a new wire. When that meets every margin, the routed database is
# kept with no routing pass, which on this top also avoids DRT-1231.
proc lvt_twin {name} {
  return [regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_L}]
}
proc swap_to_lvt {instance} {
  # Clock cells stay as they are, so that the tree keeps its balance
  set cell [get_cells $instance]
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
  set twin [lvt_twin $master]
  if {$twin eq $master || [[ord::get_db] findMaster $twin] eq "NULL"} {
    return 0
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  return 1
}

set_dont_use $::env(DONT_USE_CELLS)
set swapped 0
for {set round 1} {$round <= 8} {incr round} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max $::env(TOP_ECO_SETUP_MARGIN) -sort_by_slack] {
    foreach point [get_property $path points] {
      dict set cells [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
  }
  set count 0
  foreach instance [dict keys $cells] {
    incr count [swap_to_lvt $instance]
  }
  incr swapped $count
  if {!$count} {
    break
  }
}
# Pins over their slew limit, from the violator report, which must name
# as many pins as the count. The report names the loads, so each pin's
# net is followed to its driving cell.
proc slew_violators {} {
  with_output_to_variable violators { report_check_types -max_slew -violators }
  set pins [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+} $violators]
  if {[llength $pins] / 2 != [sta::max_slew_violation_count]} {
    error "eco.tcl: the slew report names [expr {[llength $pins] / 2}] pins, not [sta::max_slew_violation_count]"
  }
  set drivers {}
  foreach {line pin} $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $drivers]
}
foreach instance [slew_violators] {
  incr swapped [swap_to_lvt $instance]
}
set slew_drivers [slew_violators]
lassign [figures] setup hold slew capacitance
utl::info FLW 948 [format "After %d swaps to LVT: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance violations." \
  $swapped $setup $hold $slew $capacitance]
if {[margins_met $setup $hold $slew $capacitance]} {
  utl::info FLW 949 "The swaps meet every margin, so the routing is kept as it is."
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

# Buffers that drive a pin still over its slew limit on the extraction
# become BUFx16f. Global routes read such a net below the limit, so
# repair_design leaves it alone: in run lagoon_ddc-19 three tile inputs
# stayed over the views' 60 ps at TT after the swaps. They are resized
# ahead of the estimate, which a later resize leaves stale (EST-0104).
set upsized 0
foreach instance $slew_drivers {
  set cell [get_cells $instance]
  set master [lindex [split [get_full_name [get_lib_cells -of_objects $cell]] /] end]
  if {[regexp {^BUFx\d+f?_ASAP7_75t_([RLS]+)$} $master -> flavour] && ![string match BUFx16f_* $master]} {
    replace_cell $cell [lindex [get_lib_cells */BUFx16f_ASAP7_75t_$flavour] 0]
    incr upsized
  }
}
utl::info FLW 965 "Sized up $upsized of [llength $slew_drivers] drivers of pins over their slew limit on the extraction."

# Repair reads global routes, so that each buffer it inserts is sized for
# the wire it drives. Without them the resizer took wire load models
# (EST-0027), and a BUFx2 went onto a 29.5 fF wire.
estimate_parasitics -global_routing

# The weakest buffers are barred from slew and setup repair
set weak_buffers [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
if {[llength $weak_buffers] < 4} {
  error "eco.tcl: found [llength $weak_buffers] BUFx2 and BUFx3 cells"
}
set_dont_use $weak_buffers

# Detailed routes carry more capacitance than the global routes that the
# flow's repair read: sign-off at SS found 45 pins over the 320 ps slew
# limit of the Liberty views on the routed top (worst 729 ps). The margin
# leaves room between this extraction and sign-off's.
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN) -verbose
utl::info FLW 936 [format "After repair_design: %d slew and %d capacitance violations." \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
# Setup repair may not remove buffers: in run lagoon_ddc-19 it took out
# the repeater in front of u_tile_0/scan_in[1], which left a BUFx16f
# driving 240 um and 174 ps of slew at SS against the tile view's 90 ps.
# Slew repair runs again on what setup repair changed.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
utl::info FLW 966 [format "After setup repair: %d slew and %d capacitance violations." \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
unset_dont_use $weak_buffers
source $::env(LP_HOLD_CELLS_TCL)
lp_repair_hold repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

# Hold again on the extraction, for every net that repair left as it was.
# Global routes change the clock wires' parasitics too, and read a hold
# miss of -4.4 ps at FF on the routed top of run lagoon_ddc-18 as above the
# margin. Nets that hold repair changes are estimated on global routes
# again.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(TOP_ECO_SPEF)
}
utl::info FLW 941 [format "Hold at FF on the extraction before its repair: %.1f ps." [sta::time_sta_ui [sta::worst_slack_cmd min]]]
lp_repair_hold repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

source [file join [file dirname [info script]] .. lagoon_ddc hold_mend.tcl]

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

# Clock tree synthesis gives the roots of the clock trees non-default
# rules (160 nets on this top). The main route leaves them clean in its own
# session, but a new session of the detailed router that reads the routed
# database back reports 552 spacing markers under those rules' wider
# spacing, every one of them on such a clock net, most against the M1 and
# M2 rails; with the rules cleared it reports none (routed top of commit
# 25d3b98, the unchanged database routed again for one iteration). Those
# markers sent the ECO's repair iterations ripping up nets round the clock
# roots until the router stopped with DRT-1231 on scan inputs of flops
# that the ECO had not touched. The ECO changes no clock net, so the rules
# are set aside while it routes and set back on the same nets after.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  if {[dict exists $touched [$net getName]]} {
    error "eco.tcl: the ECO rerouting net [$net getName], which has the non-default rule [$rule getName]"
  }
  lappend ruled_nets $net $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 937 "Set aside the non-default rules of [expr {[llength $ruled_nets] / 2}] untouched nets for the ECO's detailed routing."

# The router can still stop with DRT-1231 (a pin without an access point)
# on a pin of a net that the ECO did not touch: the untouched net keeps
# its old wire, and once the router rips it up it may find no access
# pattern for that pin. Such nets lose their wires too and the route runs
# again, up to TOP_ECO_ROUTE_TRIES times. The pins are read from this
# stage's log.
set tries 0
set done_pins {}
while 1 {
  incr tries
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} error]} {
    break
  }
  if {$error ne "DRT-1231" || $tries >= $::env(TOP_ECO_ROUTE_TRIES)} {
    error "eco.tcl: detailed_route stopped ($error) in attempt $tries of $::env(TOP_ECO_ROUTE_TRIES)"
  }
  set log [open $::env(TOP_ECO_LOG)]
  set found [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
  close $log
  set nets {}
  foreach {line pin} $found {
    if {[lsearch -exact $done_pins $pin] >= 0} {
      continue
    }
    lappend done_pins $pin
    # The log gives the name as the database keeps it, escapes included
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco.tcl: DRT-1231 names $pin, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
  }
  if {![llength $nets]} {
    error "eco.tcl: DRT-1231 without a new pin in the log"
  }
  utl::info FLW 939 "Attempt $tries of detailed_route stopped with DRT-1231; unrouted [llength $nets] nets of its pins ([join $nets {, }]) and routing again."
}
utl::info FLW 940 "ECO detailed_route completed in attempt $tries."
foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
utl::info FLW 938 "Set the non-default rules of [expr {[llength $ruled_nets] / 2}] nets back."

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
