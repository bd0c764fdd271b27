# ===========================================================================
# eco.tcl : repair of the routed tile, setup, hold, slew and DRC
# (the recovery's copy of the 1.2 GHz grade's, hold by delay cells)
# ===========================================================================

# Run through ORFS's 'run' target with FLOW_VARIANT=eco. The base variant's
# final database and SPEF come in TILE_ECO_ODB and TILE_ECO_SPEF, and the
# result is the eco variant's fill stage.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_ECO_ODB)
set block [ord::get_db_block]

# The SDC is read between two reads of the SPEF, so that its port budgets
# count from the extracted tree and its set_load does not stale the SPEF
proc eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TILE_ECO_SPEF)
  }
}
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
eco_read_spef
read_sdc $::env(TILE_SDC)
eco_read_spef

set setup_margin $::env(TILE_ECO_SETUP_MARGIN)
set hold_margin $::env(TILE_ECO_HOLD_MARGIN)
set drc_report [file dirname $::env(REPORTS_DIR)]/base/5_route_drc.rpt

# ---------------------------------------------------------------------------
# What is left
# ---------------------------------------------------------------------------
proc eco_state {} {
  return [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# Signal nets named in the router's last DRC report
proc eco_drc_nets {file} {
  set nets {}
  if {![file exists $file]} {
    return $nets
  }
  set input [open $file]
  while {[gets $input text] >= 0} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  close $input
  return $nets
}

# Each net's pins and the places of their cells, to find what changed
proc eco_net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc eco_report {label state} {
  utl::info FLW 920 [format "%-7s setup %7.1f ps, hold %7.1f ps, slew %d, capacitance %d" \
    $label [dict get $state setup] [dict get $state hold] [dict get $state slew] [dict get $state capacitance]]
}

set before [eco_state]
eco_report before $before
set drc_nets [eco_drc_nets $drc_report]

set electrical [expr {[dict get $before slew] + [dict get $before capacitance]}]
set repair_setup [expr {[dict get $before setup] < $setup_margin}]
set repair_hold [expr {[dict get $before hold] < $hold_margin}]
if {!$electrical && !$repair_setup && !$repair_hold && ![llength $drc_nets]} {
  utl::info FLW 921 "Nothing to repair: the routed database is written unchanged."
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [eco_net_signatures]

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
# Hold repair with the kit's delay cells (the recovery's own change)
source $::env(LP_HOLD_CELLS_TCL)

if {$electrical} {
  repair_design -verbose
}
if {$repair_setup} {
  repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$repair_hold} {
  lp_repair_hold repair_timing -hold -hold_margin $hold_margin -verbose
}

# repair_timing can leave a few hold endpoints (RSZ-0064). Each gets hold
# buffers at its own pin, one a round. A BUFx2 adds about 20 ps at SS, so
# an endpoint needs twice that in setup slack to take one.
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach pin [get_pins */D] {
    if {[get_property $pin slack_min] < $hold_margin && [get_property $pin slack_max] > 40.0} {
      lappend short $pin
    }
  }
  foreach pin $short {
    incr added
    insert_buffer -buffer_cell $::env(HOLD_BUF_CELL) -load_pins $pin \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
  }
}
if {$added} {
  utl::info FLW 922 "Inserted $added hold buffers at single endpoints."
}

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved, and of the nets in the
# DRC report, are removed so that the router makes them again
proc eco_unroute {names} {
  set count 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
set changed $drc_nets
dict for {name pins} [eco_net_signatures] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    lappend changed $name
  }
}
utl::info FLW 923 "Rerouting [eco_unroute $changed] nets ([llength $drc_nets] from the DRC report)."
global_route -end_incremental

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
# The router can stop with DRT-1231 (a pin without access point) on a net
# that was not touched, and the error itself names no pin. The pins are
# read from this stage's log, their nets lose their wires too, and the
# route runs again, at most four times.
set arguments [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set log_path [file join $::env(LOG_DIR) 6_0_eco.log]
set done_pins {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$arguments} message]} {
    break
  }
  if {$attempt == 4 || ![string match "*DRT-1231*" $message]} {
    error "eco.tcl: detailed routing failed: $message"
  }
  set log [open $log_path]
  set found [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
  close $log
  set named {}
  foreach {line pin} $found {
    if {$pin in $done_pins} {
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
    if {$net ne "NULL"} {
      lappend named [$net getName]
    }
  }
  if {![llength $named]} {
    error "eco.tcl: DRT-1231 without a new pin in $log_path"
  }
  utl::warn FLW 924 "DRT-1231 on attempt $attempt: rerouting [eco_unroute $named] more nets ([join $named {, }])."
}

# ---------------------------------------------------------------------------
# Fill and result
# ---------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_read_spef
eco_report after [eco_state]
utl::info FLW 925 "The figures after repair rest on the old SPEF; the final report extracts again."
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
