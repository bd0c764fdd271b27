# ===========================================================================
# hold_census.tcl : every hold cell of a routed level by the path it sits on
# ===========================================================================
# Run by openroad in one session for each mode, at the fast corner only, from
# a sign-off run's layout and parasitics (make lp-census). Writes one row for
# each hold cell: the worst hold path through it, its start and end, the
# launch and capture clock arrivals, and the slack. scripts/hold_census.py
# sorts the rows into classes.
#
# Inputs (environment):
#   CENSUS_ODB     routed database (the sign-off run's layout/final.odb)
#   CENSUS_SPEF    parasitics of the fast corner
#   CENSUS_LIBS    Liberty files of the fast corner, in order
#   CENSUS_SDC     the level's SDC
#   CENSUS_MODE    func or shift
#   CENSUS_OUT     TSV file written

foreach name {CENSUS_ODB CENSUS_SPEF CENSUS_LIBS CENSUS_SDC CENSUS_MODE CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "hold-census: $name is not set"
    exit 1
  }
}
suppress_message STA 1212
foreach lib $::env(CENSUS_LIBS) {
  read_liberty $lib
}
read_db $::env(CENSUS_ODB)
# The sign-off SPEF names its divider; flat names with slashes escaped
# are read with it, and the session goes back to / afterwards
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CENSUS_SPEF)] 1]
read_spef $::env(CENSUS_SPEF)
sta::set_path_divider /
set ::env(SIGNOFF_MODE) $::env(CENSUS_MODE)
set ::env(SIGNOFF_CORNER) FF
set ::env(SIGNOFF_ROLE) fast
set ::clock_tree_built 1
source $::env(CENSUS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation

# Hold repair names its cells holdN, and the ECOs eco_hold_N or
# eco_<change>_hold_N, after the module path that a hierarchical name
# carries (as scripts/grade_cells.py counts them)
set cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(eco_(\w+_)?hold_|hold)\d+$} [lindex [split [$inst getName] /] end]]} {
    lappend cells [$inst getName]
  }
}
puts "hold-census: [llength $cells] hold cells, mode $::env(CENSUS_MODE)"

proc describe {pin} {
  set name [get_full_name $pin]
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_full_name $port] eq $name} {
    return [list port $name ""]
  }
  set inst [get_cells -of_objects $pin]
  set ref [get_property $inst ref_name]
  return [list [get_property $pin lib_pin_name] $name $ref]
}

# The clock gate above the clock pin of a register or macro, given one of
# its pins, through buffers and inverters: the gate's name, "free" for the
# free-running tree, or "" where the pin is a port
proc clock_gate {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return ""
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set clock ""
  foreach pin {CLK clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      set clock $iterm
      break
    }
  }
  if {$clock eq ""} {
    return ""
  }
  set net [$clock getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return free
}

set out [open $::env(CENSUS_OUT) w]
puts $out [join {cell master mode slack_ps launch_ps capture_ps start start_pin start_ref end end_pin end_ref hold_cells_on_path hold_delay_ps start_gate end_gate} \t]
set unpathed 0
foreach name $cells {
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
  # Clock arrivals at the launch and capture clock pins, from the report
  # of the same path: the launch pin is the last clock pin ahead of the
  # data path, the capture pin the last one ahead of the clock
  # uncertainty. An input port launches at its clock's source latency.
  sta::redirect_string_begin
  report_checks -path_delay min -through $output -format full_clock -digits 3
  set text [sta::redirect_string_end]
  # (taken ahead of the path query, since a report frees its paths)
  if {![regexp {^(.*?)data arrival time(.*)$} $text -> launch_text capture_text]} {
    set launch_text ""
    set capture_text ""
  }
  set launch ""
  set capture ""
  foreach line [split $launch_text \n] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+/(CLK|clk) \(} $line -> time]} {
      set launch $time
    }
  }
  foreach line [split $capture_text \n] {
    if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+) \^ \S+/(CLK|clk) \(} $line -> time]} {
      set capture $time
    }
    if {[string match "*clock uncertainty*" $line]} {
      break
    }
  }
  if {$launch eq "" && [regexp {input external delay} $launch_text]} {
    set launch 0.0
  }
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  set path [lindex $paths 0]
  if {$path eq "" || ![string is double -strict [get_property $path slack]]} {
    incr unpathed
    puts $out [join [list $name $master $::env(CENSUS_MODE) none {} {} {} {} {} {} {} {} 0 {} {} {}] \t]
    continue
  }
  set slack [expr {[get_property $path slack] * 1.0}]
  if {$launch eq "" || $capture eq ""} {
    error "hold-census: no clock pin arrival in the report of $name"
  }
  set start [describe [get_property $path startpoint]]
  set end [describe [get_property $path endpoint]]
  # The hold cells on the path and their delay: each one's output arrival
  # less the arrival at the point before it (its input). Without them the
  # path would be faster by that delay.
  set count 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set owner [get_cells -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "output" && [llength $owner]
        && [regexp {^(eco_(\w+_)?hold_|hold)\d+$} [lindex [split [get_full_name $owner] /] end]]} {
      incr count
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  puts $out [join [list $name $master $::env(CENSUS_MODE) [format %.2f $slack] [format %.2f $launch] [format %.2f $capture] \
    {*}$start {*}$end $count [format %.2f $delay] [clock_gate [get_property $path startpoint]] \
    [clock_gate [get_property $path endpoint]]] \t]
}
close $out
puts "hold-census: [llength $cells] rows, $unpathed without a timed hold path"
