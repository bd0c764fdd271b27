# ===========================================================================
# leaf_report.tcl : clock arrivals at the sinks of the ECO's leaf nets
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] .. .. flow lagoon_ddc paths.tcl]
set parasitics [load_stage 6_final]
set block [ord::get_db_block]

set file [open $::env(ECO_LEAF_NETS)]
set nets [split [string trim [read $file]] \n]
close $file

# Arrival of the rising clock edge at each sink, in ps: the late arrival
# (slow corner) and the early one (fast corner)
puts "\n[file tail $::env(RESULTS_DIR)]/6_final.odb, $parasitics"
puts [format "%-28s %5s  %-6s %9s %9s %9s" "Leaf net" "Sinks" "Edge" "Earliest" "Latest" "Skew"]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf_report.tcl: no net $name"
  }
  set times [dict create late {} early {}]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict lappend times late [get_property $pin arrival_max_rise]
    dict lappend times early [get_property $pin arrival_min_rise]
  }
  foreach edge {late early} {
    set values [dict get $times $edge]
    if {![llength $values]} {
      error "leaf_report.tcl: $name has no sink with an arrival"
    }
    set first [tcl::mathfunc::min {*}$values]
    set last [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %5d  %-6s %9.1f %9.1f %9.1f" $name [llength $values] $edge $first $last [expr {$last - $first}]]
  }
}

# Named sinks, and the leaf nets' loads
if {[info exists ::env(ECO_LEAF_SINKS)]} {
  foreach name $::env(ECO_LEAF_SINKS) {
    set pin [get_pins -quiet $name]
    set late [expr {$pin eq "" ? "" : [get_property $pin arrival_max_rise]}]
    if {![string is double -strict $late] || abs($late) > 1e6} {
      puts [format "%-28s no clock arrival" $name]
      continue
    }
    puts [format "%-28s late %9.1f  early %9.1f" $name $late [get_property $pin arrival_min_rise]]
  }
  foreach name $nets {
    report_net -digits 2 $name
  }
}

