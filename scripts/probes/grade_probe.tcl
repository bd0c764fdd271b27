# ===========================================================================
# grade_probe.tcl : slack by endpoint of one signed-off database
# ===========================================================================

proc fail {text} {
  puts "grade-probe: FAIL, $text"
  exit 1
}

foreach name {ODB LIBS SPEF SDC MODE CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(ODB) $::env(LIBS) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# ---------------------------------------------------------------------------
# Libraries, database, parasitics and constraints
# ---------------------------------------------------------------------------
# The SPEF is read before the SDC, because at_mean_arrival measures the
# routed clock tree, and again after it, as sign-off reads it
suppress_message STA 1212
suppress_message ORD 2056
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(ODB)

# The SPEF's own divider: clock buffer names hold a '/' that is not a
# hierarchy level
proc read_parasitics {path} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
  read_spef $path
  sta::set_path_divider /
}
read_parasitics $::env(SPEF)

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) [expr {$::env(CORNER) eq "FF" ? "fast" : "slow"}]
source $::env(SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_parasitics $::env(SPEF)

set facts [open $::env(OUT) w]
proc emit {args} {
  puts $::facts [join $args \t]
}
proc ps {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}
proc name {object} {
  string map {\\ ""} [get_full_name $object]
}

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
emit database $::env(ODB)
emit parasitics $::env(SPEF)
emit constraints $::env(SDC)
foreach clock [all_clocks] {
  emit period [get_name $clock] [ps [$clock period]]
  emit insertion [get_name $clock] [format %.3f [mean_clock_arrival [get_name $clock]]]
}
emit worst max [ps [sta::worst_slack_cmd max]]
emit worst min [ps [sta::worst_slack_cmd min]]
emit tns max [ps [sta::total_negative_slack_cmd max]]
emit tns min [ps [sta::total_negative_slack_cmd min]]

# ---------------------------------------------------------------------------
# Worst path to every endpoint
# ---------------------------------------------------------------------------
# Three passes for setup: from anywhere, from input ports, and from clock
# pins of registers and macros. The last two split each endpoint's paths by
# the kind of startpoint, and must together give the first pass's slack.
set launchers [all_registers -clock_pins]
foreach block [[ord::get_db_block] getInsts] {
  if {![[$block getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$block getName]]] {
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend launchers $pin
    }
  }
}

proc endpoints {side pass paths} {
  foreach path_end $paths {
    set points [get_property $path_end points]
    set start [lindex $points 0]
    set first [expr {[llength $points] > 1 ? [name [[lindex $points 1] pin]] : "-"}]
    # Paths under set_max_delay from the reset ports have no launch clock
    if {[catch {get_property $path_end startpoint_clock} launch]} {
      set launch ""
    }
    if {[catch {get_property $path_end endpoint_clock} capture]} {
      set capture ""
    }
    emit end $side $pass [ps [$path_end slack]] [name [$path_end pin]] [name [$start pin]] $first \
      [expr {$launch in {"" NULL} ? "-" : [get_name $launch]}] [expr {$capture in {"" NULL} ? "-" : [get_name $capture]}]
  }
}

set limit 1000000
endpoints max all [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1]
endpoints max port [find_timing_paths -path_delay max -from [all_inputs] -group_path_count $limit -endpoint_path_count 1]
endpoints max clock [find_timing_paths -path_delay max -from $launchers -group_path_count $limit -endpoint_path_count 1]
endpoints min all [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 -slack_max 0]

# ---------------------------------------------------------------------------
# Path reports
# ---------------------------------------------------------------------------
# The worst endpoints overall and the worst one of each register pattern,
# with the clock tree expanded so that latency and CRPR can be read
set detail [open $::env(OUT).paths w]
proc report_to {label pin} {
  sta::redirect_string_begin
  report_checks -path_delay max -to $pin -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  puts $::detail "@@ $label [name $pin]"
  puts $::detail $text
}

set count [expr {[info exists ::env(DETAIL_COUNT)] ? $::env(DETAIL_COUNT) : 10}]
# A report frees the path ends found before it, so the pins are taken first
set worst_pins [lmap path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 \
                                 -sort_by_slack] { $path_end pin }]
set rank 0
foreach pin [lrange $worst_pins 0 [expr {$count - 1}]] {
  incr rank
  report_to "worst $rank" $pin
}

if {[info exists ::env(STAGES)]} {
  foreach {stage pattern} $::env(STAGES) {
    set worst 1e9
    set end ""
    foreach inst [get_cells *] {
      if {![regexp $pattern [name $inst]]} {
        continue
      }
      set pin [get_pins -quiet [get_full_name $inst]/D]
      if {$pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack < $worst} {
        set worst $slack
        set end $pin
      }
    }
    if {$end eq ""} {
      fail "no register of stage $stage matches $pattern"
    }
    report_to "stage $stage" $end
  }
}

close $detail
emit complete
close $facts
