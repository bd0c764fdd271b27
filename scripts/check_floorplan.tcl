# ===========================================================================
# check_floorplan.tcl : tile floorplan and scan against their targets
# ===========================================================================

# Run through ORFS's 'run' target, so that the flow's settings are in the
# environment.

# Targets
set targets {
  utilization            54
  utilization_tolerance  1.0
  aspect                 1.3
  top_layer              M6
  chains                 2
  reserve_share          0.333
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
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    miss "setting $name is missing"
    return {}
  }
  return [string trim $::env($name)]
}
proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    return 99
  }
  return $number
}

# ---------------------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------------------
set die_area  [setting DIE_AREA]
set core_area [setting CORE_AREA]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

set aspect [expr {max($core_width / $core_height, $core_height / $core_width)}]
if {$aspect <= [dict get $targets aspect]} {
  pass [format "aspect ratio %.3f" $aspect]
} else {
  miss [format "aspect ratio %.3f is over %.1f" $aspect [dict get $targets aspect]]
}

# Utilization of the core by the synthesized cells
set utilization [setting TILE_UTILIZATION]
if {$utilization != [dict get $targets utilization]} {
  miss "TILE_UTILIZATION is $utilization, not [dict get $targets utilization]"
}
set stat [open $::env(REPORTS_DIR)/synth_stat.txt]
set text [read $stat]
close $stat
if {![regexp {Chip area for (?:top )?module[^:]*:\s*([0-9.]+)} $text -> synth_area]} {
  miss "no chip area in synth_stat.txt"
  set synth_area 0
}
set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
if {abs($start - [dict get $targets utilization]) <= [dict get $targets utilization_tolerance]} {
  pass [format "start utilization %.1f%% (%.0f um2 of cells in %.0f um2)" $start $synth_area [expr {$core_width * $core_height}]]
} else {
  miss [format "start utilization %.1f%% (%.0f um2 in %.0f um2), target %d%%" \
    $start $synth_area [expr {$core_width * $core_height}] [dict get $targets utilization]]
}

# Routing layers
set bottom [setting MIN_ROUTING_LAYER]
set top [setting MAX_ROUTING_LAYER]
if {$top eq [dict get $targets top_layer] && [layer_number $bottom] >= 1 && [layer_number $bottom] < [layer_number $top]} {
  pass "routing layers $bottom to $top"
} else {
  miss "routing layers $bottom to $top, the tile routes within M1 to [dict get $targets top_layer]"
}

# Scan chains
set chains [setting TILE_SCAN_CHAINS]
if {$chains != [dict get $targets chains]} {
  miss "TILE_SCAN_CHAINS is $chains, not [dict get $targets chains]"
}

# M6 reserve
set pitch  [setting TILE_GRID_PITCH]
set offset [setting TILE_RESERVE_OFFSET]
set height [setting TILE_RESERVE_HEIGHT]
set share [expr {$height / $pitch}]
if {$share >= [dict get $targets reserve_share]} {
  pass [format "M6 reserve %.1f%% of each %.1f um period" [expr {100 * $share}] $pitch]
} else {
  miss [format "M6 reserve %.1f%% of the tracks, a third is needed" [expr {100 * $share}]]
}

# ---------------------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------------------
read_db $::env(TILE_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Outline as configured
set die [$block getDieArea]
set core [$block getCoreArea]
set drawn_die  [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set drawn_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set equal 1
foreach drawn [concat $drawn_die $drawn_core] wanted [concat $die_area $core_area] {
  if {abs($drawn - $wanted) > 0.001} {
    set equal 0
  }
}
if {$equal} {
  pass "die $drawn_die and core $drawn_core as configured"
} else {
  miss "die $drawn_die and core $drawn_core differ from DIE_AREA $die_area and CORE_AREA $core_area"
}

# Signal pins on the north edge, supply pins on the top layer
set north 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    miss "pin $name is not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne $top} {
          miss "supply pin $name on $layer, not $top"
        }
      } elseif {[$box yMax] != [$die yMax] || [$box yMin] == [$die yMin] \
                  || [$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
        miss "pin $name at ([um [$box xMin]], [um [$box yMin]]) is off the north edge"
      } elseif {[layer_number $layer] > [layer_number $top]} {
        miss "pin $name on $layer, above $top"
      } else {
        incr north
      }
    }
  }
}
pass "$north signal pin shapes on the north edge"

# Nothing above the top layer
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [layer_number [$layer getName]] > [layer_number $top]} {
        miss "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# Reserve bands: an M6 blockage across the die in every period, and no
# supply wire or signal wire inside
set m6 [$tech findLayer M6]
set bands {}
for {set low [expr {$core_y0 + $offset}]} {$low + $height <= $core_y1 + 0.0005} {set low [expr {$low + $pitch}]} {
  lappend bands [list [ord::microns_to_dbu $low] [ord::microns_to_dbu [expr {$low + $height}]]]
}
set blocked 0
foreach band $bands {
  lassign $band low high
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m6 && [$box yMin] <= $low && [$box yMax] >= $high \
          && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
      set found 1
    }
  }
  if {$found} {
    incr blocked
  } else {
    miss "no M6 blockage over the band at [um $low] to [um $high] um"
  }
}
set intruders 0
foreach net [$block getNets] {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6} {
        lappend shapes [list [$box yMin] [$box yMax]]
      }
    }
  }
  foreach shape $shapes {
    lassign $shape low high
    foreach band $bands {
      if {$low < [lindex $band 1] && $high > [lindex $band 0]} {
        incr intruders
      }
    }
  }
}
if {$intruders} {
  miss "$intruders M6 supply shapes lie in the reserve bands"
}
if {$blocked == [llength $bands] && !$intruders} {
  pass "[llength $bands] reserve bands blocked and clear"
}

# Every cell inside the core and out of placement blockages. Global
# placement may leave a cell overhanging the core by a few sites, so the
# centre is judged, and legality is left to check_placement.
set outside 0
set placed 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    continue
  }
  incr placed
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    incr outside
  }
  foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
    if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] \
          && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
      miss "[$inst getName] lies in a placement blockage"
    }
  }
}
if {$outside} {
  miss "$outside cells have their centre outside the core"
} else {
  pass "$placed cells inside the core"
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Every flop is a scan flop unless it belongs to a reset synchronizer
set exclude [expr {[info exists ::env(TILE_SCAN_EXCLUDE)] ? $::env(TILE_SCAN_EXCLUDE) : {}}]
set flops 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr flops
  if {[string match SDF* $master]} {
    incr scan
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {!$excluded} {
    miss "flop [$inst getName] ($master) is not a scan flop"
  }
}

# Follows a chain from a net through buffers and inverters to the next SI
# or scan out port, each returned as {flop ITERM} or {port BTERM}
proc chain_next {net} {
  set found {}
  set visited {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [lsearch -exact $visited $net] >= 0} {
      continue
    }
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set stitched 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set length 0
  set next [chain_next [$bterm getNet]]
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop" && $length <= $flops} {
    incr length
    set next [chain_next [[[[lindex $next 0 1] getInst] findITerm QN] getNet]]
  }
  if {[llength $next] == 1 && [lindex $next 0 0] eq "port"} {
    pass "chain from [$bterm getName] to [[lindex $next 0 1] getName]: $length flops"
    incr chain_count
    incr stitched $length
  } else {
    miss "chain from [$bterm getName] breaks after $length flops ([llength $next] successors)"
  }
}
if {$chain_count != $chains} {
  miss "$chain_count complete scan chains, $chains wanted"
}
if {$stitched != $scan} {
  miss "$stitched of $scan scan flops are on a chain"
} else {
  pass "$scan of $flops flops are scan flops, all on the chains"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: every target met"
