# ===========================================================================
# port_hold.tcl : hold delay cells on the input port paths
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] paths.tcl]
set stage $::env(TOP_REPORT_STAGE)
set parasitics [load_stage $stage]
puts "\nStage $stage, $parasitics, corner BC"

# Worst hold path of each input port at the fast corner
# The cells that hold repair inserted are named hold*. Without them the
# path would be faster by their delay, so a path whose slack is smaller
# than that delay needs them.
set rows {}
set needed 0
set spare 0
set cells 0
foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  set path [lindex [find_timing_paths -path_delay min -from [get_ports $port] -scenes [list BC] -group_path_count 1] 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
    continue
  }
  set slack [get_property $path slack]
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [get_cells -quiet -of_objects $pin]
    if {[llength $inst] && [string match hold* [get_full_name $inst]] && [get_property $pin direction] eq "output"} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  if {!$count} {
    continue
  }
  incr cells $count
  if {$slack - $delay < 0} {
    incr needed
    set verdict needed
  } else {
    incr spare
    set verdict spare
  }
  lappend rows [list $port $count $delay $slack [expr {$slack - $delay}] $verdict [get_full_name [get_property $path endpoint]]]
}

puts [format "%-22s %6s %10s %10s %14s  %-7s %s" port cells "delay ps" "slack ps" "without ps" verdict endpoint]
foreach row [lsort -real -index 4 $rows] {
  puts [format "%-22s %6d %10.1f %10.1f %14.1f  %-7s %s" {*}$row]
}
puts "port-hold: $cells delay cells on [llength $rows] input port paths, $needed paths need them and $spare would meet hold without them at BC"
