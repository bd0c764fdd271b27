# ===========================================================================
# abstract.tcl : LEF and one-corner Liberty of the tile
# ===========================================================================

# Run through ORFS's 'run' target with CORNERS set to one corner. With two
# corners loaded, the fast view would get the slow clock-to-output and hide
# hold misses at the top. A routed database comes with its SPEF and is
# timed on its built tree, so that the views carry its insertion delay.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_VIEW_ODB)
set spef [string trim $::env(TILE_VIEW_SPEF)]
set ::clock_tree_built [expr {$spef ne ""}]
source $::env(LAYER_PARASITICS_FILE)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
set name [dict get {WC ss TC tt BC ff} $corner]

# ---------------------------------------------------------------------------
# Slews and checks at the pins
# ---------------------------------------------------------------------------
# The model's checks are scalars, taken at one slew at each pin. Setup
# takes the slew that the view allows at every input, written below as its
# max_transition, because ideal edges make it optimistic. Hold keeps ideal
# data edges, which is its safe side. The clock pin takes the slew of the
# top's column nodes (specification, section 12).
set data_slew  [dict get {WC 90 TC 60 BC 60} $corner]

# Model margin on setup, at the inputs' checks and the outputs' late arcs.
# Against flat timing of the routed top, the scalar checks and the arcs
# indexed by load alone left up to 9 ps of optimism (specification,
# section 12).
set guard 5.0
set clock_slew [dict get {WC 45 TC 30 BC 25} $corner]
set_input_transition $clock_slew [get_ports clk]

# write_timing_model sets the SDC's derates aside, and the top's derates
# reach no check of the model, so the late data and early clock inside the
# tile would be lost. Each input's margins are found here with the SDC's
# factors, before the SDC is read, and written over the model's below.
set file [open $::env(SDC_FILE)]
set derates [regexp -all -inline -line {^set_timing_derate +-(early|late) +([0-9.]+) +-(cell_delay|net_delay)$} [read $file]]
close $file
if {[llength $derates] != 16} {
  utl::error FLW 907 "Expected early and late cell and net derates in $::env(SDC_FILE)."
}
set period 10000
create_clock -name clk -period $period [get_ports clk]
if {$::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}
foreach {-> side factor kind} $derates {
  set_timing_derate -$side $factor -$kind
  if {$side eq "early" && $kind eq "cell_delay"} {
    set early_derate $factor
  }
}
set_input_delay 0 -clock clk [all_inputs -no_clocks]

# The margins are the model's: data delay less clock latency plus the
# register's setup, and clock latency less data delay plus its hold
set margins {}
foreach {check delay slew} [list setup max $data_slew hold min 0] {
  set_input_transition $slew [all_inputs -no_clocks]
  foreach port [all_inputs -no_clocks] {
    foreach edge {rise fall} {
      set end [lindex [find_timing_paths -path_delay $delay -${edge}_from $port -group_path_count 1] 0]
      if {$end ne "" && ![$end is_unconstrained]} {
        set slack [sta::time_sta_ui [$end slack]]
        dict set margins [get_full_name $port] $check $edge [expr {$check eq "setup" ? $period - $slack + $guard : -$slack}]
      }
    }
  }
}
unset_input_delay -clock clk [all_inputs -no_clocks]
unset_timing_derate

# Spread of each output's arrivals
# The model gives an output one arc, timed with the larger pin capacitances
# and slews of the late analysis, which the top would read for hold too. A
# second arc earlier by the spread between the latest and earliest arrival
# is added below. STA takes the later of parallel arcs for setup and the
# earlier for hold. OpenSTA keeps one arc per pin pair and condition, and
# uses an unconditional arc beside conditional ones only as their default,
# so both arcs carry a condition that always holds. Its search then reads
# the earlier arc without the SDC's early derate, which its path reports
# do apply, so that arc carries the derate itself: the search, and with it
# worst slack and repair, is then right and the reports err on the safe
# side.
set spreads {}
foreach port [all_outputs] {
  set driver [get_pins -quiet -of_objects [get_nets [get_full_name $port]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  foreach edge {rise fall} {
    set late [get_property $driver arrival_max_$edge]
    set early [get_property $driver arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
      dict set spreads [get_full_name $port] $edge [expr {$late - $early}]
    }
  }
}
delete_clock [get_clocks clk]

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, so the
# SDC leaves set_driving_cell out for views. The SPEF is read again after
# the SDC, whose set_load would otherwise stale it.
set ::env(TILE_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
  read_spef $spef
}

file mkdir $::env(TILE_VIEW_DIR)
set liberty $::env(TILE_VIEW_DIR)/ddc_tile_$name.lib
write_timing_model -library_name ddc_tile_$name -cell_name ddc_tile $liberty

# Margins with on-chip variation
set file [open $liberty]
set lines [split [read $file] \n]
close $file
set checks 0
set replaced 0
set limits 0
set early_arcs 0
set pin ""
set check ""
set edge ""
set group {}
set output {}
foreach line $lines {
  # An output's clock arc is copied once it closes, earlier by its spread
  if {[llength $group]} {
    lappend group $line
    if {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      set edge [dict get {cell_rise rise cell_fall fall} $table]
    }
    if {![regexp {^      \}$} $line]} {
      continue
    }
    set late {}
    set edge ""
    foreach text $group {
      if {[regexp {timing_type : rising_edge;} $text]} {
        set text "$text\n        when : \"rst_n | !rst_n\";"
      } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
        set edge [expr {[string match cell_* $table] ? "cell" : ""}]
      } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $text -> head values tail]} {
        set text "$head[join [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $guard}]}] ,]$tail"
      }
      lappend late $text
    }
    lappend output {*}$late
    set copy {}
    set edge ""
    foreach text $group {
      if {[regexp {timing_type : rising_edge;} $text]} {
        lappend copy $text "        when : \"scan_en | !scan_en\";"
        continue
      }
      if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $text -> table]} {
        set edge [expr {[string match cell_* $table] ? [dict get {cell_rise rise cell_fall fall} $table] : ""}]
      } elseif {$edge ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $text -> head values tail]} {
        set shift [dict get $spreads $pin $edge]
        set text "$head[join [lmap value [split $values ,] {format %.5f [expr {max(0.0, [string trim $value] - $shift) * $early_derate}]}] ,]$tail"
      }
      lappend copy $text
    }
    lappend output {*}$copy
    incr early_arcs
    set group {}
    continue
  }
  # A timing group's opening lines wait for its type
  if {[regexp {^\s*timing\(\)} $line]} {
    set check ""
    set opening [list $line]
    continue
  }
  if {[info exists opening]} {
    if {![regexp {timing_type : (\S+);} $line -> type]} {
      lappend opening $line
      continue
    }
    if {$type eq "rising_edge" && [dict exists $spreads $pin]} {
      set group [concat $opening [list $line]]
      unset opening
      continue
    }
    lappend output {*}$opening
    unset opening
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
  } elseif {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
  } elseif {$pin ne "clk" && [regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend output $line "${indent}max_transition : $data_slew;"
    incr limits
    continue
  } elseif {$check ne "" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    incr checks
    if {[dict exists $margins $pin $check $edge]} {
      set line [format "%s%.5f%s" $head [dict get $margins $pin $check $edge] $tail]
      incr replaced
    }
  }
  lappend output $line
}
if {$replaced != $checks} {
  utl::error FLW 908 "Found derated margins for $replaced of the $checks checks of the model."
}
set file [open $liberty w]
puts -nonewline $file [join $output \n]
close $file
utl::info FLW 906 "Wrote the $name view from [file tail $::env(TILE_VIEW_ODB)] with [expr {$spef ne "" ? "extracted" : "placement"}] parasitics, $replaced derated checks with setup at $data_slew ps input slew, $limits input slew limits, $early_arcs early output arcs and $guard ps of setup margin."
if {$corner ne "WC"} {
  exit
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# Every layer is blocked over the tile except the reserved M6 bands, which
# are cut out of the M6 obstruction so that the top can route its buses
# there.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]

set bloated $::env(TILE_VIEW_DIR)/ddc_tile.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set input [open $bloated]
set lines [split [read $input] "\n"]
close $input

set output [open $::env(TILE_VIEW_DIR)/ddc_tile.lef w]
set in_obstruction 0
set on_m6 0
foreach text $lines {
  if {[string trim $text] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $text -> layer]} {
    set on_m6 [expr {$layer eq "M6"}]
  } elseif {$in_obstruction && $on_m6 && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> indent x0 y0 x1 y1]} {
    set low $y0
    foreach band $bands {
      lassign $band band_low band_high
      if {$band_high <= $low || $band_low >= $y1} {
        continue
      }
      if {$band_low > $low} {
        puts $output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $band_low]
      }
      set low $band_high
    }
    if {$low < $y1} {
      puts $output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $y1]
    }
    continue
  }
  puts $output $text
}
close $output
file delete $bloated
utl::info FLW 905 "Wrote the abstract with [llength $bands] open M6 bands."
