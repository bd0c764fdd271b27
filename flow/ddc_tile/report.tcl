# ===========================================================================
# report.tcl : tile size, slack by loop stage, hold, clock tree
# ===========================================================================

# Run through ORFS's 'run' target on any stage's database. With a SPEF it
# is read for each corner, as sign-off does; without one, a globally routed
# database is timed on its routes and an earlier one on its placement.
# Clocks are propagated once the tree is built. Slack is in ps.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_REPORT_ODB)
set block [ord::get_db_block]

set tree 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree 1
    break
  }
}
set ::clock_tree_built $tree
source $::env(LAYER_PARASITICS_FILE)

set spef [expr {[info exists ::env(TILE_REPORT_SPEF)] ? [string trim $::env(TILE_REPORT_SPEF)] : ""}]
proc report_parasitics {spef} {
  if {$spef ne ""} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
    return "SPEF"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routes"
  }
  estimate_parasitics -placement
  return "placement"
}
report_parasitics $spef
read_sdc $::env(TILE_SDC)
set source [report_parasitics $spef]

set stem [file tail [file dirname $::env(TILE_REPORT_ODB)]]_[file rootname [file tail $::env(TILE_REPORT_ODB)]]
set report [open $::env(REPORTS_DIR)/tile_report_$stem.rpt w]
proc line {text} {
  global report
  puts $text
  puts $report $text
}

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------
set cells 0
set area 0.0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
line [format "%-28s %s" database [file tail [file dirname $::env(TILE_REPORT_ODB)]]/[file tail $::env(TILE_REPORT_ODB)]]
line [format "%-28s %s, %s" "parasitics, clocks" $source [expr {$tree ? "propagated" : "ideal"}]]
line [format "%-28s %d" cells $cells]
line [format "%-28s %.0f um2" "cell area" $area]
line [format "%-28s %.3f x %.3f um" die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
line [format "%-28s %.1f%%" utilization [expr {100.0 * $area / $core_area}]]

set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
line [format "%-28s LVT %d, RVT %d, SLVT %d" flavours [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
line [format "%-28s %.1f%% (at most 32%%)" "SLVT share" $slvt]

# ---------------------------------------------------------------------------
# Slack and limits
# ---------------------------------------------------------------------------
# Setup at the slow corner, hold at the fast one
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
line [format "%-28s %.1f ps" "setup WNS, $slow" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $slow] max]]]
line [format "%-28s %.1f ps" "setup TNS, $slow" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $slow] max]]]
line [format "%-28s %.1f ps" "hold WNS, $fast" [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $fast] min]]]
line [format "%-28s %.1f ps" "hold TNS, $fast" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $fast] min]]]
line [format "%-28s slew %d, capacitance %d" "limit violations" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Latency of each register's active edge, as sign-off measures it
if {$tree} {
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    line [format "%-28s mean %.1f, %.1f to %.1f, skew %.1f ps over %d registers" "clock insertion, $corner" \
      [sta::time_sta_ui $mean] [sta::time_sta_ui $low] [sta::time_sta_ui $high] \
      [sta::time_sta_ui [expr {$high - $low}]] [llength $values]]
  }
  set worst 0.0
  foreach pin [dict keys $pins] {
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [$vertex slew rise max], [$vertex slew fall max])}]
  }
  line [format "%-28s %.1f ps (the slowest corner loaded)" "clock pin slew" [sta::time_sta_ui $worst]]
}

# ---------------------------------------------------------------------------
# Coefficient loop
# ---------------------------------------------------------------------------
# Worst setup slack at the D pins of each loop stage's registers
line ""
line [format "%-6s %9s %12s  %s" stage registers "slack (ps)" "worst endpoint"]
foreach {stage pattern} $::env(TILE_LOOP_STAGES) {
  set pins {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[regexp $pattern $plain] && [$inst findITerm D] ne "NULL"} {
      lappend pins [sta::find_pin "[$inst getName]/D"]
    }
  }
  if {![llength $pins]} {
    line [format "%-6s %9d %12s  %s" $stage 0 - "no register matches $pattern"]
    continue
  }
  set worst 1e9
  set endpoint ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
      set endpoint [get_full_name $pin]
    }
  }
  line [format "%-6s %9d %12.1f  %s" $stage [llength $pins] $worst [string map {\\ ""} $endpoint]]
}

# ---------------------------------------------------------------------------
# Cloned registers
# ---------------------------------------------------------------------------
# The placed record against the worst slack at the outputs of each
# register and its copies in this database
set record $::env(REPORTS_DIR)/clone_record.rpt
if {[file exists $record]} {
  set placed {}
  set input [open $record]
  gets $input
  while {[gets $input text] >= 0} {
    lassign $text name sinks drivers before after
    dict set placed $name [list $sinks $drivers $before $after]
  }
  close $input

  set outputs {}
  foreach inst [$block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    regsub {_clone[0-9]+$} $plain "" original
    if {[dict exists $placed $original] && [$inst findITerm QN] ne "NULL"} {
      dict lappend outputs $original [sta::find_pin "[$inst getName]/QN"]
    }
  }

  line ""
  line [format "%-40s %6s %7s %12s %12s %12s" register sinks drivers "before (ps)" "placed (ps)" "here (ps)"]
  set gained 0.0
  dict for {name values} $placed {
    lassign $values sinks drivers before after
    set here 1e9
    set found 0
    if {[dict exists $outputs $name]} {
      foreach pin [dict get $outputs $name] {
        set here [expr {min($here, [get_property $pin slack_max])}]
        incr found
      }
    }
    if {$found != $drivers} {
      line [format "%-40s %6d %7d %12.1f %12.1f %12s" $name $sinks $drivers $before $after "$found found"]
      continue
    }
    line [format "%-40s %6d %7d %12.1f %12.1f %12.1f" $name $sinks $drivers $before $after $here]
  }
}
close $report

# The SLVT share is a budget of the design
if {$slvt > 32.0} {
  puts "report.tcl: SLVT share [format %.1f $slvt]% is over 32%"
  exit 1
}
