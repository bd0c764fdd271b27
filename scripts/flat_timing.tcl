# ===========================================================================
# flat_timing.tcl : flat timing of the top with all eight tiles
# ===========================================================================

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [pwd]
set work [file normalize [setting FLAT_WORK [file join $root build checks flat_timing]]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]

# ---------------------------------------------------------------------------
# Timing of one mode and corner
# ---------------------------------------------------------------------------
# One session per mode and corner, with one corner loaded, started by the
# runs further down
if {[setting FLAT_ROLE ""] eq "time"} {
  foreach library $::env(FLAT_LIBRARIES) {
    read_liberty $library
  }
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design lagoon_ddc

  # A SPEF with slashes inside its flat names is read from a copy whose
  # name map escapes them, as the Verilog reader does, because the SPEF
  # reader would otherwise take them for a hierarchy
  proc read_parasitics {path args} {
    set copy [file join $::work [string map {/ _} [string trimleft $path /]]]
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $path]} {
      read_spef {*}$args $copy
      return
    }
    set file [open $path]
    set text [read $file]
    close $file
    set start [string first "\n*D_NET" $text]
    set head [string range $text 0 $start]
    if {$start > 0 && ([regexp -line {^\*\d+ \S*[^\\\s]/} $head] || ![regexp -line {^\*DIVIDER /$} $head])} {
      set lines {}
      foreach line [split $head \n] {
        if {[regexp {^\*\d+ } $line]} {
          regsub -all {([^\\])/} $line {\1\\/} line
        }
        lappend lines [regsub {^\*DIVIDER .*} $line {*DIVIDER /}]
      }
      set file [open $copy w]
      puts -nonewline $file "[join $lines \n][string range $text [expr {$start + 1}] end]"
      close $file
      set path $copy
    }
    read_spef {*}$args $path
  }
  # The top's SPEF is read first. A tile's SPEF joins each of its port nets
  # to the top's network of that net, which a later read of the top's SPEF
  # would replace.
  read_parasitics $::env(FLAT_TOP_SPEF)
  if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile [get_cells * -filter "ref_name == ddc_tile"] {
      read_parasitics $::env(FLAT_TILE_SPEF) -path [get_full_name $tile]
    }
  }

  # Parasitics of every driver
  # A driver without a net or without a load (the open outputs of the tree's
  # dummy loads, unused SRAM read bits, tie cells and inputs that drive
  # nothing) has no wire that an extractor could write, so it is counted
  # apart. Every other unannotated driver, and one whose name can't be
  # found again, is a miss.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  set partial {}
  set unloaded 0
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section whole
      continue
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {$section eq "partial"} {
      lappend partial $name
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend unannotated $name
      continue
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other is_hierarchical] || [get_property $other direction] ne "output"} {
          incr loads
        }
      }
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} {
      lappend unannotated $name
    } else {
      incr unloaded
    }
  }
  puts "flat-timing-annotation [llength $unannotated] [llength $partial] $unloaded"
  foreach name [lrange $unannotated 0 9] {
    puts "flat-timing-unannotated $name"
  }
  foreach name [lrange $partial 0 9] {
    puts "flat-timing-partial $name"
  }

  # The SDC propagates the clocks of the built tree
  set ::clock_tree_built 1

  # The tiles' registers are hidden from the SDC while it is read, so that
  # port budgets count from the mean clock arrival at the top's own
  # registers, as when the top is timed alone
  set tiles [lmap tile [get_cells * -filter "ref_name == ddc_tile"] {get_full_name $tile}]
  rename ::sta::all_registers ::sta::all_registers_flat
  proc ::sta::all_registers {args} {
    set found {}
    foreach object [::sta::all_registers_flat {*}$args] {
      if {[lsearch -exact $::tiles [lindex [split [get_full_name $object] /] 0]] < 0} {
        lappend found $object
      }
    }
    return $found
  }
  set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
  source [setting FLAT_SDC [file join $root constraints lagoon_ddc.sdc]]
  rename ::sta::all_registers {}
  rename ::sta::all_registers_flat ::sta::all_registers
  foreach extra [setting FLAT_EXTRA_SDC ""] {
    source $extra
  }

  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_checks -path_delay max -digits 1
  report_checks -path_delay min -digits 1
  puts "flat-timing-result [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]"

  # The crossings are timed without clock reconvergence pessimism removal.
  # With it, OpenSTA's pin slack in the flat session carries only part of
  # the credit of the paths through the pin (u_tile_2/det_valid in run
  # lagoon_ddc-10: pin slack 166.0 ps, every path through it at least
  # 178.3 ps), and on 90 tile pins the two part by -42.8 to +12.3 ps flat
  # and by up to 11.6 ps in the top alone; without it they are equal in
  # both sessions. The credit lies on the top's clock tree above a tile's
  # branch, which launch and capture share in both sessions (28.7 and
  # 28.4 ps on that path), so leaving it out of both leaves the view's
  # error. The worst slacks above keep it.
  sta::set_crpr_enabled 0

  # Slack at every tile crossing
  # Every path across a tile's edge runs through the leaf pins of the
  # crossing's net on the far side: inside the tile for an input, outside
  # it for an output. The top alone times an input at the tile's own pin.
  set alone [expr {$::env(FLAT_TILE_SPEF) eq ""}]
  set file [open $::env(FLAT_CROSSINGS) w]
  foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      set name [get_full_name $pin]
      set direction [get_property $pin direction]
      if {[get_property $pin name] eq "clk" || $direction ni {input output}} {
        continue
      }
      if {$direction eq "input" && $alone} {
        set loads [list $pin]
      } else {
        set net [get_nets -quiet [expr {$direction eq "input" ? $name : [get_full_name [get_nets -of_objects $pin]]}]]
        set loads {}
        if {[llength $net]} {
          foreach other [get_pins -quiet -of_objects $net] {
            if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
              lappend loads $other
            }
          }
          lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
        }
      }
      set slacks {}
      foreach property {slack_max slack_min} {
        set worst INF
        foreach load $loads {
          set value [get_property $load $property]
          if {$value ne "INF" && ($worst eq "INF" || $value < $worst)} {
            set worst $value
          }
        }
        lappend slacks $worst
      }
      set slew 0
      foreach load $loads {
        if {![catch {get_property $load slew_max} value] && [string is double -strict $value] && $value > $slew} {
          set slew $value
        }
      }
      puts $file [list $name $direction [llength $loads] {*}$slacks $slew]
    }
  }
  close $file
  exit 0
}

# ---------------------------------------------------------------------------
# Databases, netlists and parasitics
# ---------------------------------------------------------------------------
file mkdir $work

# The latest stage of a level, unless the environment names a database.
# The ECO variant's final database, which sign-off reads, comes first.
# Otherwise 6_final comes after 6_1_fill, and 3_place after 3_5_place_dp.
proc stage_key {path} {
  set parts [split [file rootname [file tail $path]] _]
  if {[string is integer -strict [lindex $parts 1]]} {
    return [expr {1000 * [lindex $parts 0] + [lindex $parts 1]}]
  }
  return [expr {1000 * [lindex $parts 0] + 100}]
}
proc database {level variable} {
  set path [setting $variable ""]
  set eco [file join $::root build $level results asap7 $level eco 6_final.odb]
  if {$path eq "" && [file exists $eco]} {
    set path $eco
  }
  if {$path eq ""} {
    set found {}
    foreach candidate [glob -nocomplain -directory [file join $::root build $level results asap7 $level base] {[0-9]*.odb}] {
      lappend found [list [stage_key $candidate] $candidate]
    }
    if {![llength $found]} {
      puts "flat-timing: FAIL, no database of $level"
      exit 1
    }
    set path [lindex [lsort -integer -index 0 $found] end 1]
  }
  if {![file exists $path]} {
    puts "flat-timing: FAIL, $variable names $path, which does not exist"
    exit 1
  }
  return [file normalize $path]
}

proc netlist {level odb} {
  set script [file join $::work ${level}_netlist.tcl]
  set netlist [file join $::work $level.v]
  set file [open $script w]
  puts $file "read_db $odb\nwrite_verilog $netlist"
  close $file
  file delete $netlist
  if {[catch {exec openroad -exit -no_init -no_splash -threads 1 $script >& [file join $::work ${level}_netlist.log]}] \
        || ![file exists $netlist]} {
    puts "flat-timing: FAIL, openroad could not write the netlist of $odb"
    exit 1
  }
  return $netlist
}

# Parasitics of a level at a corner, from a folder of CORNER.spef files
# that the environment names. Otherwise sign-off's extraction is taken from
# the latest sign-off run whose report records this database, and failing
# that the flow's own SPEF beside it. A sign-off run of another database
# would leave nets unannotated or, worse, annotate them with stale wires.
# The database must be the run's layout, listed beside its GDS, and not a
# frozen start, whose extraction the run does not make.
proc parasitics {level odb variable corner} {
  set folder [setting $variable ""]
  if {$folder ne ""} {
    return [file normalize [file join $folder $corner.spef]]
  }
  set digest [lindex [exec sha256sum $odb] 0]
  set found {}
  foreach report [glob -nocomplain [file join $::root build signoff * report.json]] {
    set spef [file join [file dirname $report] parasitics $corner.spef]
    set file [open $report]
    set text [read $file]
    close $file
    if {[file exists $spef] && [regexp "\"(\[^\"\]*)\\.odb\": \"$digest\"" $text -> stem]
        && [string first "\"$stem.gds\"" $text] >= 0} {
      lappend found [list [file mtime $spef] $spef]
    }
  }
  if {[llength $found]} {
    return [file normalize [lindex [lsort -integer -index 0 $found] end 1]]
  }
  return [file normalize [file join [file dirname $odb] 6_final.spef]]
}

set tile_odb [database ddc_tile FLAT_TILE_ODB]
set top_odb [database lagoon_ddc FLAT_TOP_ODB]
puts "flat-timing: tile $tile_odb"
puts "flat-timing: top  $top_odb"

# Parasitics of each corner
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {SS FF}]
foreach corner $corners {
  dict set spefs $corner top [parasitics lagoon_ddc $top_odb FLAT_TOP_PARASITICS $corner]
  dict set spefs $corner tile [parasitics ddc_tile $tile_odb FLAT_TILE_PARASITICS $corner]
  foreach level {top tile} {
    if {![file exists [dict get $spefs $corner $level]]} {
      puts "flat-timing: FAIL, no $corner parasitics of the $level, [dict get $spefs $corner $level] is missing"
      exit 1
    }
  }
  dict set sources $corner "$corner SPEF of the tile [dict get $spefs $corner tile], of the top [dict get $spefs $corner top]"
}

set tile_netlist [netlist ddc_tile $tile_odb]
set top_netlist [netlist lagoon_ddc $top_odb]

# ---------------------------------------------------------------------------
# Libraries of each corner
# ---------------------------------------------------------------------------
# The ICG's clock arcs carry a condition on ENA and SE, so OpenSTA passes no
# edge where scan_en is held high. The copies drop it, as sign-off does.
proc libraries {corner} {
  set folder [file join $::work liberty]
  file mkdir $folder
  set found {}
  foreach flavour {LVT RVT SLVT} {
    foreach kind {AO INVBUF OA SIMPLE} {
      lappend found {*}[glob [file join $::platform lib NLDM asap7sc7p5t_${kind}_${flavour}_${corner}_nldm_*.lib.gz]]
    }
    set sequential [file join $folder asap7sc7p5t_SEQ_${flavour}_${corner}.lib]
    if {![file exists $sequential]} {
      set source [open [file join $::platform lib NLDM asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]]
      set text [read $source]
      close $source
      set copy [open $sequential w]
      puts -nonewline $copy [string map [list {when : "(ENA) + (!ENA * SE)";} {}] $text]
      close $copy
    }
    lappend found $sequential
  }
  lappend found [file join $::platform lib NLDM fakeram_256x64.lib] [file join $::platform lib NLDM fakeram7_64x256.lib]
  return $found
}

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
set views [setting TOP_TILE_VIEWS [file join $root build ddc_tile abstract]]
set view_of {SS ss FF ff}
set misses {}
set bare 0
set rows {}
set errors {}

# The tile's views may be optimistic by at most this much at any crossing,
# in ps (specification, section 12)
set bound [setting FLAT_VIEW_BOUND 5.0]

# One sta session; its result and annotation lines, and its crossings
proc run {name corner libraries netlists top_spef tile_spef} {
  set log [file join $::work $name.log]
  set ::env(FLAT_ROLE) time
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_LIBRARIES) $libraries
  set ::env(FLAT_NETLISTS) $netlists
  set ::env(FLAT_TOP_SPEF) $top_spef
  set ::env(FLAT_TILE_SPEF) $tile_spef
  set ::env(FLAT_CROSSINGS) [file join $::work $name.crossings]
  file delete $::env(FLAT_CROSSINGS)
  catch {exec sta -no_init -no_splash -exit -threads 3 [info script] >& $log}
  unset ::env(FLAT_ROLE)
  set file [open $log]
  set text [read $file]
  close $file
  set result [dict create name $name lines $text crossings {}]
  if {[regexp {flat-timing-result (\S+) (\S+)} $text -> setup hold]} {
    dict set result setup $setup
    dict set result hold $hold
  } else {
    lappend ::misses "the $name run ended without a result, see $log"
  }
  if {![regexp {flat-timing-annotation (\d+) (\d+) (\d+)} $text -> missing partial unloaded]} {
    lappend ::misses "the $name run reported no parasitic annotation, see $log"
  } else {
    dict set result unloaded $unloaded
    if {$missing > 0 || $partial > 0} {
      incr ::bare
    }
    if {$missing > 0} {
      regexp -line {^flat-timing-unannotated (\S+)} $text -> first
      lappend ::misses "$name: $missing loaded drivers have no parasitics, first $first"
    }
    if {$partial > 0} {
      regexp -line {^flat-timing-partial (\S+)} $text -> first
      lappend ::misses "$name: $partial drivers have loads outside their parasitics, first $first"
    }
  }
  if {![file exists $::env(FLAT_CROSSINGS)]} {
    lappend ::misses "the $name run wrote no tile crossings, see $log"
    return $result
  }
  set file [open $::env(FLAT_CROSSINGS)]
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 6 || [lindex $line 2] == 0} {
      lappend ::misses "$name: crossing line '$line' has no loads or does not parse"
      continue
    }
    lassign $line pin direction count setup hold slew
    dict set result crossings $pin [list $direction $setup $hold $slew]
  }
  close $file
  return $result
}

proc figure {result side} {
  if {![dict exists $result $side]} {
    return "no result"
  }
  set value [dict get $result $side]
  if {$value eq "n/a"} {
    return $value
  }
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "untimed"
  }
  return [format "%.1f" $value]
}

foreach mode $modes {
  set ::env(FLAT_MODE) $mode
  foreach corner $corners {
    set corner_libraries [libraries $corner]
    set top_spef [dict get $spefs $corner top]
    set tile_spef [dict get $spefs $corner tile]

    set flat [run flat_${mode}_$corner $corner $corner_libraries [list $tile_netlist $top_netlist] $top_spef $tile_spef]
    foreach side {setup hold} {
      if {![dict exists $flat $side]} {
        continue
      }
      set value [dict get $flat $side]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        lappend misses "$mode $corner $side is untimed"
      } elseif {$value < 0} {
        lappend misses [format "$mode $corner $side slack is %.1f ps" $value]
      }
    }

    # The top alone, with the tile's own timing view, at every crossing.
    # A crossing that flat timing times and the view does not is a miss.
    set view [file join $views ddc_tile_[dict get $view_of $corner].lib]
    set alone {setup n/a hold n/a}
    if {![file exists $view]} {
      lappend misses "no $corner view of the tile in $views"
    } else {
      set alone [run top_${mode}_$corner $corner [concat $corner_libraries [list $view]] [list $top_netlist] $top_spef ""]
      set compared 0
      dict for {pin crossing} [dict get $flat crossings] {
        lassign $crossing direction flat_setup flat_hold slew
        if {![dict exists $alone crossings $pin]} {
          lappend misses "$mode $corner: the top alone has no crossing $pin"
          continue
        }
        lassign [dict get $alone crossings $pin] -> view_setup view_hold
        foreach side {setup hold} flat_slack [list $flat_setup $flat_hold] view_slack [list $view_setup $view_hold] {
          if {$flat_slack eq "INF"} {
            continue
          }
          incr compared
          if {$view_slack eq "INF"} {
            lappend misses "$mode $corner $side: the view does not time $pin, flat [format %.1f $flat_slack] ps"
            continue
          }
          set error [expr {$view_slack - $flat_slack}]
          lappend errors [list $error $mode $corner $side $direction $pin $flat_slack $view_slack $slew]
          if {$error > $bound} {
            lappend misses [format "%s %s %s: the view is %.1f ps optimistic at %s (flat %.1f, top %.1f)" \
              $mode $corner $side $error $pin $flat_slack $view_slack]
          }
        }
      }
      if {!$compared} {
        lappend misses "$mode $corner: no tile crossing was timed"
      }
    }
    lappend rows [format "%-6s %-6s %12s %12s %12s %12s" $mode $corner [figure $flat setup] [figure $flat hold] \
      [figure $alone setup] [figure $alone hold]]
    if {[dict exists $flat unloaded]} {
      set unloaded [dict get $flat unloaded]
    }
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
dict for {corner text} $sources {
  puts "flat-timing: $text"
}
puts ""
puts [format "%-6s %-6s %12s %12s %12s %12s" mode corner "flat setup" "flat hold" "top setup" "top hold"]
puts [join $rows \n]
puts "       Slack in ps, the worst of each mode and corner. Top is the top alone with the tile's timing view."
if {![file exists [file join $views ddc_tile_ss.lib]]} {
  puts "       The top alone is not timed, since $views holds no tile views."
}
if {[info exists unloaded] && !$bare} {
  puts "       Every loaded driver has parasitics. $unloaded drivers have no load and no wire (open outputs, tie cells, unused inputs)."
} elseif {$bare} {
  puts "       Loaded drivers lack parasitics in $bare of the runs, see the misses below."
}
if {[llength $errors]} {
  set file [open [file join $work crossings.txt] w]
  puts $file [format "%-6s %-6s %-6s %-7s %-32s %10s %10s %8s %8s" mode corner check side "tile pin" flat top view slew]
  foreach row [lsort -real -decreasing -index 0 $errors] {
    lassign $row error mode corner side direction pin flat_slack view_slack slew
    set line [format "%-6s %-6s %-6s %-7s %-32s %10.1f %10.1f %+8.1f %8.1f" $mode $corner $side $direction $pin $flat_slack $view_slack $error $slew]
    puts $file $line
    lappend lines $line
  }
  close $file
  puts ""
  puts "Tile crossings with the most optimistic view, of [llength $errors] timed in flat and alone:"
  puts [format "%-6s %-6s %-6s %-7s %-32s %10s %10s %8s %8s" mode corner check side "tile pin" flat top view slew]
  puts [join [lrange $lines 0 4] \n]
  puts ""
  puts "Tile crossings with the least flat slack:"
  puts [format "%-6s %-6s %-6s %-7s %-32s %10s %10s %8s %8s" mode corner check side "tile pin" flat top view slew]
  foreach row [lrange [lsort -real -increasing -index 6 $errors] 0 4] {
    lassign $row error mode corner side direction pin flat_slack view_slack slew
    puts [format "%-6s %-6s %-6s %-7s %-32s %10.1f %10.1f %+8.1f %8.1f" $mode $corner $side $direction $pin $flat_slack $view_slack $error $slew]
  }
  puts "       Slack in ps at a tile crossing, flat and in the top alone with the tile's view, both without"
  puts "       clock reconvergence pessimism removal. View is the top's slack less the flat one, so a"
  puts "       positive figure is optimism of the view (bound $bound ps)."
  puts "       Slew is the flat run's worst slew in ps at the leaf pins beyond the tile's edge."
  puts "       Every crossing is in [file join $work crossings.txt]."
}
if {[llength $misses]} {
  foreach miss $misses {
    puts "MISS  $miss"
  }
  if {[llength $misses] == 1} {
    puts "flat-timing: FAIL, [lindex $misses 0]"
  } else {
    puts "flat-timing: FAIL, [llength $misses] misses, first: [lindex $misses 0]"
  }
  exit 1
}
puts "flat-timing: pass, no negative flat slack, every loaded driver annotated and every view within $bound ps at [llength $errors] crossing checks in [llength $rows] runs"
