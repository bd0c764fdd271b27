# ===========================================================================
# report.tcl : placed tile size, slack by loop stage, SLVT share
# ===========================================================================

# Run through ORFS's 'run' target. Slack is in ps, worst over both corners.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TILE_REPORT_ODB)] 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/tile_report.rpt w]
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
  if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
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
line [format "%-28s %s" database [file tail $::env(TILE_REPORT_ODB)]]
line [format "%-28s %d" cells $cells]
line [format "%-28s %.0f um2" "cell area" $area]
line [format "%-28s %.3f x %.3f um" die [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
line [format "%-28s %.1f%%" utilization [expr {100.0 * $area / $core_area}]]

set slvt [expr {100.0 * [dict get $flavours SL] / $cells}]
line [format "%-28s LVT %d, RVT %d, SLVT %d" flavours [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
line [format "%-28s %.1f%% (at most 32%%)" "SLVT share" $slvt]

# ---------------------------------------------------------------------------
# Setup slack
# ---------------------------------------------------------------------------
line [format "%-28s %.1f ps" "worst setup slack" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
line [format "%-28s %.1f ps" "total negative slack" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# Worst slack at the D pins of each loop stage's registers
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
close $report

# The SLVT share is a budget of the design
if {$slvt > 32.0} {
  puts "report.tcl: SLVT share [format %.1f $slvt]% is over 32%"
  exit 1
}
