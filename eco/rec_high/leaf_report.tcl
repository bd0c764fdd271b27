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

# Arrival of the rising clock edge at each sink, in ps, by corner
puts "\n[file tail $::env(RESULTS_DIR)]/6_final.odb, $parasitics"
puts [format "%-28s %5s  %-6s %9s %9s %9s" "Leaf net" "Sinks" "Corner" "Earliest" "Latest" "Skew"]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "leaf_report.tcl: no net $name"
  }
  set times [dict create]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    incr sinks
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
  }
  foreach corner [lsort [dict keys $times]] {
    set values [dict get $times $corner]
    set early [tcl::mathfunc::min {*}$values]
    set late [tcl::mathfunc::max {*}$values]
    puts [format "%-28s %5d  %-6s %9.1f %9.1f %9.1f" $name $sinks $corner $early $late [expr {$late - $early}]]
  }
}
