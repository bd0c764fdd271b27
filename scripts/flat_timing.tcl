# ===========================================================================
# flat_timing.tcl : flat timing of the top with all eight tiles
# ===========================================================================

set root [pwd]
set work [file join $root build checks flat_timing]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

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
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_parasitics $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_TILE_SPEF) ne ""} {
    foreach tile [get_cells * -filter "ref_name == ddc_tile"] {
      read_parasitics $::env(FLAT_TILE_SPEF) -path [get_full_name $tile]
    }
  }
  if {$::env(FLAT_TOP_SPEF) ne "" || $::env(FLAT_TILE_SPEF) ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    puts $annotation
    if {[regexp {Found (\d+) unannotated drivers} $annotation -> missing] && $missing > 0} {
      puts "flat-timing-unannotated $missing"
    }
  }

  # The SDC propagates the clocks once the tree is built
  if {$::env(FLAT_TREE) eq "1"} {
    set ::clock_tree_built 1
  }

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
  source [file join $root constraints lagoon_ddc.sdc]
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

# Parasitics belong only to a routed database. Sign-off's extraction of the
# corner is taken first, then the flow's own.
proc parasitics {level odb corner} {
  if {[file tail $odb] ne "6_final.odb"} {
    return ""
  }
  foreach path [list [file join $::root build signoff $level parasitics $corner.spef] \
                     [file join [file dirname $odb] 6_final.spef]] {
    if {[file exists $path]} {
      return $path
    }
  }
  return ""
}

set tile_odb [database ddc_tile FLAT_TILE_ODB]
set top_odb [database lagoon_ddc FLAT_TOP_ODB]
set tile_netlist [netlist ddc_tile $tile_odb]
set top_netlist [netlist lagoon_ddc $top_odb]
set tree [expr {[stage_key $tile_odb] >= 4000 && [stage_key $top_odb] >= 4000}]
puts "flat-timing: tile $tile_odb"
puts "flat-timing: top  $top_odb"
if {!$tree} {
  puts "flat-timing: clocks are ideal, since a database has no clock tree yet"
}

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
set estimate 0
set unannotated 0
set sources {}
set rows {}

proc run {name corner libraries netlists top_spef tile_spef} {
  set log [file join $::work $name.log]
  set ::env(FLAT_ROLE) time
  set ::env(FLAT_CORNER) $corner
  set ::env(FLAT_LIBRARIES) $libraries
  set ::env(FLAT_NETLISTS) $netlists
  set ::env(FLAT_TOP_SPEF) $top_spef
  set ::env(FLAT_TILE_SPEF) $tile_spef
  set ::env(FLAT_TREE) $::tree
  catch {exec sta -no_init -no_splash -exit -threads 3 [info script] >& $log}
  unset ::env(FLAT_ROLE)
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {flat-timing-result (\S+) (\S+)} $text -> setup hold]} {
    return {}
  }
  if {[regexp {flat-timing-unannotated (\d+)} $text -> missing]} {
    set ::unannotated [expr {max($::unannotated, $missing)}]
  }
  return [list $setup $hold]
}

proc figure {value marked} {
  if {$value eq "none"} {
    return "no result"
  }
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return "untimed"
  }
  return [format "%.1f%s" $value [expr {$marked ? " est" : ""}]]
}

foreach mode [setting FLAT_MODES {func shift}] {
  set ::env(FLAT_MODE) $mode
  foreach corner [setting FLAT_CORNERS {SS FF}] {
    set top_spef [parasitics lagoon_ddc $top_odb $corner]
    set tile_spef [parasitics ddc_tile $tile_odb $corner]
    dict set sources $corner [format "%s SPEF of the tile %s, of the top %s" $corner \
      [expr {$tile_spef eq "" ? "none" : $tile_spef}] [expr {$top_spef eq "" ? "none" : $top_spef}]]
    set marked [expr {$top_spef eq "" || $tile_spef eq ""}]
    if {$marked} {
      set estimate 1
    }
    set corner_libraries [libraries $corner]

    set flat [run flat_${mode}_$corner $corner $corner_libraries [list $tile_netlist $top_netlist] $top_spef $tile_spef]
    if {![llength $flat]} {
      lappend misses "the $mode $corner run ended without a result, see flat_${mode}_$corner.log"
      set flat {none none}
    }
    lassign $flat setup hold
    foreach {side value} [list setup $setup hold $hold] {
      if {$value eq "none"} {
        continue
      } elseif {![string is double -strict $value] || abs($value) > 1e6} {
        lappend misses "$mode $corner $side is untimed"
      } elseif {$value < 0} {
        lappend misses [format "$mode $corner $side slack is %.1f ps" $value]
      }
    }

    # The top alone, with the tile's own timing view
    set view [file join $views ddc_tile_[dict get $view_of $corner].lib]
    set alone {n/a n/a}
    if {[file exists $view]} {
      set result [run top_${mode}_$corner $corner [concat $corner_libraries [list $view]] [list $top_netlist] $top_spef ""]
      if {[llength $result]} {
        set alone $result
      }
    }
    lassign $alone top_setup top_hold
    lappend rows [format "%-6s %-6s %12s %12s %12s %12s" $mode $corner [figure $setup $marked] [figure $hold $marked] \
      [expr {[string is double -strict $top_setup] ? [figure $top_setup $marked] : $top_setup}] \
      [expr {[string is double -strict $top_hold] ? [figure $top_hold $marked] : $top_hold}]]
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
if {$estimate} {
  puts "       An estimate (est) lacks the wire parasitics of a level without a routed 6_final database and its SPEF."
}
if {$unannotated} {
  puts "       Up to $unannotated drivers had no parasitics in the SPEF read, see the run logs."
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
puts "flat-timing: pass, no negative flat slack in [llength $rows] runs[expr {$estimate ? ", estimates without parasitics" : ""}]"
