# ===========================================================================
# eco.tcl : REC_HIGH logic added to the routed top
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
package require json

read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

# The flow's own mode leaves scan_en free, so that shift paths are timed
# for hold beside the functional ones
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# Setup as in functional mode, hold with the shift paths too
proc report_slack {stage} {
  set_case_analysis 0 [get_ports scan_en]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 951 [format "%s: worst setup %.1f ps (functional), worst hold %.1f ps (with shift)." $stage \
    $setup [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_slack "Release 1.0 top"

# ---------------------------------------------------------------------------
# Patch from the synthesis difference
# ---------------------------------------------------------------------------
set file [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $file]]
close $file
set prefix [dict get $patch prefix]

proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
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

# Cells whose outputs drive no pin and no port
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$outputs && !$loads} {
      lappend dead [$inst getName]
    }
  }
  return $dead
}

remove_fillers
lassign [snapshot] cells_before nets_before
set dead_before [dead_cells]
global_route -start_incremental

# New gates and registers. The registers are scan flops like every other
# register of the top, so that they can join a chain.
set added {}
set registers {}
foreach cell [dict get $patch cells] {
  set master [dict get $cell master]
  if {[dict get $cell register]} {
    set master $::env(ECO_SCAN_FLOP)
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [dict get $cell name]]
  if {$inst eq "NULL"} {
    error "eco.tcl: could not create [dict get $cell name] ($master)"
  }
  dict for {pin name} [dict get $cell pins] {
    if {$pin eq "CLK" && [dict get $cell register]} {
      continue
    }
    [$inst findITerm $pin] connect [db_net $name]
  }
  lappend added $inst
  if {[dict get $cell register]} {
    lappend registers $inst
  }
}

# Changed registers and pins take their new input net. A changed output
# port keeps its port buffer, whose input takes the new net.
foreach change [dict get $patch changed] {
  if {[dict get $change kind] eq "output"} {
    set driver ""
    foreach iterm [[$block findNet [dict get $change old_net]] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco.tcl: output [dict get $change pin] has no port buffer"
    }
    set iterm [$driver findITerm A]
    $iterm disconnect
    $iterm connect [db_net [dict get $change new_net]]
    continue
  }
  set slash [string last / [dict get $change pin]]
  set name [string range [dict get $change pin] 0 [expr {$slash - 1}]]
  set pin [string range [dict get $change pin] [expr {$slash + 1}] end]
  set iterm [[$block findInst $name] findITerm $pin]
  if {[[$iterm getNet] getName] ne [dict get $change old_net]} {
    error "eco.tcl: $name/$pin is on [[$iterm getNet] getName], not [dict get $change old_net]"
  }
  $iterm disconnect
  $iterm connect [db_net [dict get $change new_net]]
}
utl::info FLW 952 "Patch: [llength $added] cells added, of which [llength $registers] registers, [llength [dict get $patch changed]] pins reconnected."

# Cells of release 1.0 whose outputs now reach nothing stay in place, so
# that no cell of the start moves or goes. They are listed.
set dead {}
foreach name [dead_cells] {
  if {[lsearch -exact $dead_before $name] < 0} {
    lappend dead $name
  }
}
utl::info FLW 961 "[llength $dead] cells of release 1.0 drive nothing after the patch: [join [lsort $dead] {, }]"

# ---------------------------------------------------------------------------
# Placement beside the loads and drivers
# ---------------------------------------------------------------------------
# Each new cell starts at the mean of the placed pins that it connects to,
# new cells after the old ones, and is then legalized with every old cell
# held in place.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 6} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ([lsearch -exact $added $peer] >= 0 && ![dict exists $placed [$peer getName]])} {
          continue
        }
        lassign [pin_centre $other] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] [list $x $y]
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "eco.tcl: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------
# A new register is clocked from the leaf net of its nearest register on
# the ungated compute tree, so that it shares that register's arrival.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $registers $inst] >= 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves [$net getName]]} {
    dict set leaves [$net getName] [expr {[clock_port $net] eq "clk"}]
  }
}
set leaf_nets {}
foreach inst $registers {
  lassign [$inst getLocation] x y
  set best ""
  foreach other [$block getInsts] {
    if {![string match SDF* [[$other getMaster] getName]] || [lsearch -exact $registers $other] >= 0} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {![dict get $leaves [$net getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $other]
    }
  }
  lassign $best distance net other
  [$inst findITerm CLK] connect $net
  if {[lsearch -exact $leaf_nets [$net getName]] < 0} {
    lappend leaf_nets [$net getName]
  }
  utl::info FLW 953 [format "%s clocked from %s, the leaf of %s %.1f um away." [$inst getName] [$net getName] \
    [$other getName] [ord::dbu_to_microns $distance]]
}
set file [open $::env(ECO_LEAF_NETS) w]
puts $file [join $leaf_nets \n]
close $file

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The new registers join the compute chain at the scan flop nearest to
# them, ahead of it, in the order of a nearest-neighbour walk from the
# chain's previous stage. They take that flop's scan enable.
set x 0
set y 0
foreach inst $registers {
  lassign [$inst getLocation] rx ry
  set x [expr {$x + $rx / double([llength $registers])}]
  set y [expr {$y + $ry / double([llength $registers])}]
}
proc register_source {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set join ""
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $registers $inst] >= 0} {
    continue
  }
  if {![dict get $leaves [[[$inst findITerm CLK] getNet] getName]]} {
    continue
  }
  # Only a stage fed by another compute flop of the top, through buffers
  set source [[$inst findITerm SI] getNet]
  set driver ""
  while {$source ne "NULL" && ![llength [$source getBTerms]]} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match SDF* [[$driver getMaster] getName]]} {
    continue
  }
  # Never between the stages of a synchronizer, where the first stage
  # must feed the second alone
  if {[register_source [[$inst findITerm D] getNet]] eq $driver} {
    continue
  }
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($ix - $x) + abs($iy - $y)}]
  if {$join eq "" || $distance < [lindex $join 0]} {
    set join [list $distance $inst $driver]
  }
}
lassign $join distance next previous
set scan_input [[$next findITerm SI] getNet]
set scan_enable [[$next findITerm SE] getNet]
lassign [$previous getLocation] px py
set remaining $registers
set order {}
while {[llength $remaining]} {
  set best ""
  foreach inst $remaining {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $px) + abs($iy - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set inst [lindex $best 1]
  lappend order $inst
  set remaining [lsearch -all -inline -not -exact $remaining $inst]
  lassign [$inst getLocation] px py
}
set chain_net $scan_input
foreach inst $order {
  [$inst findITerm SI] connect $chain_net
  [$inst findITerm SE] connect $scan_enable
  set chain_net [[$inst findITerm QN] getNet]
}
set iterm [$next findITerm SI]
$iterm disconnect
$iterm connect $chain_net
utl::info FLW 954 "[llength $order] registers join the chain ahead of [$next getName], after [$previous getName]."

# ---------------------------------------------------------------------------
# Repair of the new logic
# ---------------------------------------------------------------------------
# Every cell of release 1.0 is held in place while only the new cells move
proc legalize {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
legalize

# Every cell of release 1.0 keeps its place and master
proc start_kept {step} {
  set changed 0
  dict for {name entry} $::cells_before {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $entry} {
      incr changed
    }
  }
  if {$changed} {
    error "eco.tcl: $step moved or changed $changed cells of release 1.0"
  }
}

# The patch comes unsized and unbuffered from synthesis, and spans the
# spine from the record FIFO to the register bridge: the first routed trial
# missed setup by 605 ps at SS into record_high[8] and left 37 new pins over
# the slew limit. The new cells and the nets that reach them are repaired
# on placement parasitics, with every other cell and net of release 1.0
# held by dont_touch.
# The resizer stops (RSZ-3006) when it buffers a net with a dont_touch
# load, so each old net that feeds new cells first gets a buffer of its
# own for them, and every net that reaches an old cell is held.
estimate_parasitics -placement
set isolated 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || ![dict exists $nets_before [$net getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $cells_before [[$iterm getInst] getName]]} {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    continue
  }
  incr isolated
  set xs 0
  set ys 0
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    incr xs $x
    incr ys $y
  }
  insert_buffer -buffer_cell $::env(ECO_INPUT_BUFFER) -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$xs / [llength $loads]}]] [ord::dbu_to_microns [expr {$ys / [llength $loads]}]]] \
    -buffer_name ${prefix}input_$isolated -net_name ${prefix}input_net_$isolated
}
utl::info FLW 963 "$isolated nets of release 1.0 feed the new cells through a buffer of their own."
legalize
estimate_parasitics -placement

# Held through the database's own flags: a name list with escaped
# brackets missed cells, which the resizer then resized in place
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $cells_before [[$iterm getInst] getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      break
    }
  }
}
set_dont_use $::env(DONT_USE_CELLS)
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
unset_case_analysis [get_ports scan_en]
foreach object [concat $held_cells $held_nets] {
  $object setDoNotTouch 0
}
legalize
estimate_parasitics -placement
report_slack "Patched top after repair, placement parasitics"
start_kept "the repair"

# Worst setup at the new and changed endpoints, where the repair acts
proc report_new_slack {stage} {
  global patch registers
  set pins {}
  foreach inst $registers {
    lappend pins [get_pins "[$inst getName]/D"]
  }
  foreach change [dict get $patch changed] {
    if {[dict get $change kind] ne "output"} {
      lappend pins [get_pins [dict get $change pin]]
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  set worst ""
  foreach pin $pins {
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  unset_case_analysis [get_ports scan_en]
  utl::info FLW 964 [format "%s: worst setup %.1f ps at the %d new and changed register inputs." $stage $worst [llength $pins]]
}
report_new_slack "Patched top after repair, placement parasitics"

# ---------------------------------------------------------------------------
# Hold on the new paths
# ---------------------------------------------------------------------------
# The new nets have no extraction yet, so their wires count as nothing,
# which is pessimistic for hold. A delay cell goes on each new register's
# input, and on the chain's next stage, that misses the margin.
set hold_pins {}
foreach inst $registers {
  lappend hold_pins "[$inst getName]/D" "[$inst getName]/SI"
}
lappend hold_pins "[$next getName]/SI"
set mended 0
foreach name $hold_pins {
  for {set step 0} {$step < 4} {incr step} {
    set path [lindex [find_timing_paths -path_delay min -to [get_pins $name]] 0]
    if {$path eq ""} {
      error "eco.tcl: no hold path to $name"
    }
    set slack [get_property $path slack]
    if {$slack >= $::env(ECO_HOLD_MARGIN)} {
      break
    }
    incr mended
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    lassign [$inst getLocation] lx ly
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list [get_pins $name]] \
      -location [list [ord::dbu_to_microns $lx] [ord::dbu_to_microns $ly]] \
      -buffer_name ${prefix}hold_$mended -net_name ${prefix}hold_net_$mended
    utl::info FLW 955 [format "Delay cell %shold_%d on %s (hold %.1f ps)." $prefix $mended $name $slack]
  }
}
report_slack "Patched top before routing"

# ---------------------------------------------------------------------------
# Legalize the new cells
# ---------------------------------------------------------------------------
legalize
check_placement -verbose
global_connect

start_kept "legalization"

# ---------------------------------------------------------------------------
# Reroute what changed
# ---------------------------------------------------------------------------
lassign [snapshot] cells_after nets_after
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}

# The router computes access points only for the pins of the nets that it
# routes, and stops with DRT-1231 when its repair rips up an old net beside
# the new cells (the SI and SE pins of flops up to 2.5 um from a new cell
# in the first trials). The signal nets of the cells that abut a new cell
# in its row, and the scan nets of the flops within 3 um of one, are
# rerouted as well.
set rows [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set abut [ord::microns_to_dbu 0.5]
set reach [ord::microns_to_dbu 3.0]
set neighbours 0
set flops 0
dict for {name entry} $cells_after {
  if {[dict exists $cells_before $name]} {
    continue
  }
  set box [[$block findInst $name] getBBox]
  for {set y [expr {[$box yMin] - 2 * $row_height}]} {$y <= [$box yMin] + 2 * $row_height} {incr y $row_height} {
    if {![dict exists $rows $y]} {
      continue
    }
    foreach other [dict get $rows $y] {
      lassign $other left right inst
      if {![dict exists $cells_before [$inst getName]] || $right < [$box xMin] - $reach || $left > [$box xMax] + $reach} {
        continue
      }
      set near [expr {$y == [$box yMin] && $right >= [$box xMin] - $abut && $left <= [$box xMax] + $abut}]
      set scan [string match SDF* [[$inst getMaster] getName]]
      if {!$near && !$scan} {
        continue
      }
      incr neighbours $near
      incr flops [expr {!$near}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {!$near && [lsearch -exact {SI SE} [[$iterm getMTerm] getName]] < 0} {
          continue
        }
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
}
utl::info FLW 962 "$neighbours cells of release 1.0 abut the new cells and $flops more scan flops lie within 3 um; their nets are rerouted too."

proc unroute {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
unroute [dict keys $touched]
utl::info FLW 956 "ECO added [expr {[dict size $cells_after] - [dict size $cells_before]}] cells and reroutes [dict size $touched] nets."

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/rec_high_congestion.rpt
write_db $::env(RESULTS_DIR)/6_0_eco_placed.odb
if {[env_var_equals ECO_STOP_AT_PLACE 1]} {
  exit
}

# A new router session reads release 1.0's clock wires with spacing
# markers under their non-default rules (run lagoon_ddc-10), which send
# its repair round the clock nets that the ECO does not touch. The rules
# of untouched nets are set aside while it routes and set back after. A
# touched clock net keeps its rule.
set ruled_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  lappend ruled_nets $net $rule
  $net setNonDefaultRule NULL
}
utl::info FLW 957 "Set aside the non-default rules of [expr {[llength $ruled_nets] / 2}] untouched nets."

# The router can stop with DRT-1231 on a pin of an untouched net once it
# has ripped that net up round the new wires. Such a net loses its wire
# too and the route runs again. The pins are read from this stage's log.
set done_pins {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/rec_high_route_drc.rpt -verbose 1} error]} {
    break
  }
  if {$error ne "DRT-1231" || $attempt >= $::env(ECO_ROUTE_TRIES)} {
    error "eco.tcl: detailed_route stopped ($error) in attempt $attempt of $::env(ECO_ROUTE_TRIES)"
  }
  set file [open $::env(ECO_LOG)]
  set found [regexp -all -inline -- {Pin (\S+) does not have access point} [read $file]]
  close $file
  set nets {}
  foreach {line pin} $found {
    if {[lsearch -exact $done_pins $pin] >= 0} {
      continue
    }
    lappend done_pins $pin
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend nets [$net getName]
    dict set touched [$net getName] 1
  }
  if {![llength $nets]} {
    error "eco.tcl: DRT-1231 without a new pin in the log"
  }

  # The stopped route's wires stay in the database, where the next route
  # holds them as fixed with their violations, so every rerouted net starts
  # again from its global route.
  unroute [dict keys $touched]
  utl::info FLW 958 "Attempt $attempt of detailed_route stopped with DRT-1231; unrouted [join $nets {, }] and every rerouted net, and routing again."
}
utl::info FLW 959 "Detailed routing completed in attempt $attempt."

foreach {net rule} $ruled_nets {
  $net setNonDefaultRule $rule
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set file [open $::env(ECO_TOUCHED_NETS) w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
utl::info FLW 960 "[dict size $touched] nets were rerouted."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
