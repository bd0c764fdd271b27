# ===========================================================================
# level_targets.tcl : SLVT share, tile outline and tile rows
# ===========================================================================

set targets {
  slvt_share             32.0
  utilization            54.0
  utilization_tolerance  1.0
  aspect                 1.3
  channel                10.0
}

set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc pass {text} {
  puts "ok    $text"
}

# The latest stage of a level, unless the environment names a database.
# 6_final comes after 6_1_fill, and 3_place after 3_5_place_dp.
proc stage_key {path} {
  set parts [split [file rootname [file tail $path]] _]
  if {[string is integer -strict [lindex $parts 1]]} {
    return [expr {1000 * [lindex $parts 0] + [lindex $parts 1]}]
  }
  return [expr {1000 * [lindex $parts 0] + 100}]
}
proc latest_database {level} {
  # The ECO variant's final database, which sign-off reads, comes first
  set eco [file join [pwd] build $level results asap7 $level eco 6_final.odb]
  if {[file exists $eco]} {
    return $eco
  }
  set folder [file join [pwd] build $level results asap7 $level base]
  set found {}
  foreach path [glob -nocomplain -directory $folder {[0-9]*.odb}] {
    lappend found [list [stage_key $path] $path]
  }
  if {![llength $found]} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $found] end 1]
}
proc database {label variable level {stage ""}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set path $::env($variable)
  } elseif {$stage ne ""} {
    set path [file join [pwd] build $level results asap7 $level base $stage]
  } else {
    set path [latest_database $level]
  }
  set db [odb::dbDatabase_create]
  if {$path eq "" || [catch {odb::read_db $db $path}]} {
    puts "level-targets: FAIL, no readable $label database ($path)"
    exit 1
  }
  puts [format "      %-11s %s" $label $path]
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Standard cells that carry logic: no macros, taps, fillers or decaps
proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      lappend cells $inst
    }
  }
  return $cells
}
proc cell_area {block cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return $area
}

set tile [database tile LEVEL_TILE_ODB ddc_tile]
set tile_synth [database "tile start" LEVEL_TILE_SYNTH_ODB ddc_tile 1_synth.odb]
set top [database top LEVEL_TOP_ODB lagoon_ddc]

# ---------------------------------------------------------------------------
# SLVT share of each level
# ---------------------------------------------------------------------------
foreach block [list $tile $top] {
  set cells [logic_cells $block]
  set slvt 0
  foreach inst $cells {
    if {[string match *_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
  set text [format "%s SLVT share %.1f%% (%d of %d cells)" [$block getName] $share $slvt [llength $cells]]
  if {![llength $cells]} {
    miss "[$block getName] has no standard cells"
  } elseif {$share <= [dict get $targets slvt_share]} {
    pass $text
  } else {
    miss "$text, over [dict get $targets slvt_share]%"
  }
}

# ---------------------------------------------------------------------------
# Tile outline
# ---------------------------------------------------------------------------
set core [$tile getCoreArea]
set core_width [um $tile [$core dx]]
set core_height [um $tile [$core dy]]
set core_area [expr {$core_width * $core_height}]

set start [expr {100.0 * [cell_area $tile_synth [logic_cells $tile_synth]] / $core_area}]
set text [format "tile start utilization %.1f%% of the %.1f x %.1f um core" $start $core_width $core_height]
if {abs($start - [dict get $targets utilization]) <= [dict get $targets utilization_tolerance]} {
  pass $text
} else {
  miss "$text, [dict get $targets utilization]% wanted"
}
puts [format "      tile utilization now %.1f%%" [expr {100.0 * [cell_area $tile [logic_cells $tile]] / $core_area}]]

set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect <= [dict get $targets aspect]} {
  pass [format "tile aspect ratio %.3f:1" $aspect]
} else {
  miss [format "tile aspect ratio %.3f:1, over %.1f:1" $aspect [dict get $targets aspect]]
}

# ---------------------------------------------------------------------------
# Tile rows at the top
# ---------------------------------------------------------------------------
set tiles {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "ddc_tile"} {
    lappend tiles [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $tiles] != 8} {
  miss "the top holds [llength $tiles] tiles, not 8"
}
set tiles [lsort -integer -index 0 $tiles]
set rows [list south R0 [lrange $tiles 0 3] north MX [lrange $tiles 4 7]]
set cells [logic_cells $top]
foreach {row orientation members} $rows {
  set before $misses
  set members [lsort -integer -index 1 $members]
  foreach member $members {
    set inst [lindex $member 2]
    if {[$inst getOrient] ne $orientation} {
      miss "[$inst getName] in the $row row is [$inst getOrient], not $orientation"
    }
  }

  # Channels between neighbours: no wider than the limit and free of cells
  set widest 0.0
  for {set i 1} {$i < [llength $members]} {incr i} {
    set west [[lindex $members [expr {$i - 1}] 2] getBBox]
    set east [[lindex $members $i 2] getBBox]
    set names "[[lindex $members [expr {$i - 1}] 2] getName] and [[lindex $members $i 2] getName]"
    set width [um $top [expr {[$east xMin] - [$west xMax]}]]
    set widest [expr {max($widest, $width)}]
    if {$width < 0 || $width > [dict get $targets channel]} {
      miss [format "channel of %.2f um between %s" $width $names]
    }
    if {[$west yMin] != [$east yMin]} {
      miss "$names are not in one line"
    }
    set inside 0
    foreach cell $cells {
      set box [$cell getBBox]
      if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin]
          && [$box yMax] > [$west yMin] && [$box yMin] < [$west yMax]} {
        incr inside
      }
    }
    if {$inside} {
      miss "$inside cells in the channel between $names"
    }
  }
  if {$misses == $before} {
    pass [format "%s row: %s, channels of at most %.2f um" $row \
      [join [lmap member $members {concat [[lindex $member 2] getName] [[lindex $member 2] getOrient]}] ", "] $widest]
  }
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$misses} {
  puts "level-targets: FAIL, [expr {$misses == 1 ? "1 miss" : "$misses misses"}]"
  exit 1
}
puts "level-targets: pass, every target met"
