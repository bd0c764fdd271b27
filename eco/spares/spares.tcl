# ===========================================================================
# spares.tcl : spare-cell groups in a routed database
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
package require json

read_db $::env(SPARE_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

set file [open $::env(SPARE_GROUPS)]
set groups [json::json2dict [read $file]]
close $file
set prefix [dict get $groups prefix]
set reach [ord::microns_to_dbu [dict get $groups reach_um]]
foreach existing [$block getInsts] {
  if {[string match $prefix* [$existing getName]]} {
    utl::error FLW 970 "The start database already holds spare cells ([$existing getName])."
  }
}

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------
# Fillers and decaps are taken out and put back at the end. The via stacks
# of the M5 straps are kept out of, because a spare under them could not
# reach its M2 tie wire.
remove_fillers

# Row segments by their lower edge. The top's rows are cut by the blocks
# and SRAMs, so one edge can hold several segments.
set rows [dict create]
set row_base inf
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$row getOrient]]
  set row_base [expr {min($row_base, $y)}]
  set site_origin $x
  set site_width [$site getWidth]
  set row_height [$site getHeight]
}

set busy [dict create]
proc mark_busy {xmin ymin xmax ymax} {
  global busy rows row_height row_base
  set first [expr {$row_base + max(0, ($ymin - $row_base) / $row_height) * $row_height}]
  for {set y $first} {$y < $ymax} {incr y $row_height} {
    if {$y + $row_height > $ymin && [dict exists $rows $y]} {
      dict lappend busy $y [list $xmin $xmax]
    }
  }
}
set std_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend std_cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set keep_out_layers {M2 M3 M4}
set keep_outs 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$sbox getTechLayer] getName]
        if {$layer eq "M2"} {
          continue
        }
      }
      if {[lsearch -exact $keep_out_layers $layer] >= 0} {
        mark_busy [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        incr keep_outs
      }
    }
  }
}

# Intervals between the taken ranges, within low to high
proc complement {taken low high} {
  set free {}
  foreach range $taken {
    lassign $range from to
    if {$to <= $low || $from >= $high} {
      continue
    }
    if {$from > $low} {
      lappend free [list $low $from]
    }
    set low [expr {max($low, $to)}]
  }
  if {$high > $low} {
    lappend free [list $low $high]
  }
  return $free
}

# Free intervals of each row edge
set gaps [dict create]
dict for {y segments} $rows {
  set taken [expr {[dict exists $busy $y] ? [lsort -integer -index 0 [dict get $busy $y]] : {}}]
  set free {}
  foreach segment [lsort -integer -index 0 $segments] {
    lassign $segment left right
    lappend free {*}[complement $taken $left $right]
  }
  dict set gaps $y $free
}

# Other nets' M2 on each track of each row, and the flop origins that
# its own M2 keeps out of, from wire_map.py
set file [open $::env(SPARE_WIRE_MAP)]
set tracks [dict create]
while {[gets $file line] >= 0} {
  lassign $line y offset low high
  dict lappend tracks $y,$offset [list $low $high]
}
close $file
foreach {name suffix} {flop_keep_outs "" strict_keep_outs .strict} {
  set file [open $::env(SPARE_FLOP_MAP)$suffix]
  set $name [dict create]
  while {[gets $file line] >= 0} {
    lassign $line y low high
    dict lappend $name $y [list $low $high]
  }
  close $file
}

set row_lines [lsort -integer [dict keys $rows]]
utl::info FLW 971 "[llength $row_lines] row edges, [expr {[llength $std_cells] / 2}] standard cells, $keep_outs strap shapes kept out of."

# ---------------------------------------------------------------------------
# Grid of groups
# ---------------------------------------------------------------------------
# Points on the grid of SPARE_GRID (origin and pitch in um, then the
# number of columns and lines, by default as many as the core holds)
# serve the cells within reach of them. A point with no cell in reach, inside a block or
# over an empty channel, gets no group.
lassign $::env(SPARE_GRID) origin_x origin_y pitch_x pitch_y columns lines
set core [$block getCoreArea]
if {$columns eq ""} {
  set columns [expr {int(([ord::dbu_to_microns [$core xMax]] - $origin_x) / $pitch_x) + 1}]
  set lines [expr {int(([ord::dbu_to_microns [$core yMax]] - $origin_y) / $pitch_y) + 1}]
}
set points {}
for {set column 0} {$column < $columns} {incr column} {
  for {set line 0} {$line < $lines} {incr line} {
    set x [ord::microns_to_dbu [expr {$origin_x + $column * $pitch_x}]]
    set y [ord::microns_to_dbu [expr {$origin_y + $line * $pitch_y}]]
    foreach {cell_x cell_y} $std_cells {
      if {abs($cell_x - $x) + abs($cell_y - $y) <= $reach} {
        lappend points [list $x $y]
        break
      }
    }
  }
}
utl::info FLW 972 "[llength $points] of $columns x $lines grid points of $pitch_x x $pitch_y um from ($origin_x, $origin_y) serve cells."

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
proc cut {y xmin xmax} {
  global gaps
  set kept {}
  foreach interval [dict get $gaps $y] {
    lappend kept {*}[complement [list [list $xmin $xmax]] {*}$interval]
  }
  dict set gaps $y $kept
}

# Strap keep-outs end off the site grid, so a free edge is rounded up to
# the next site
proc site_up {x} {
  global site_origin site_width
  return [expr {$site_origin + (($x - $site_origin + $site_width - 1) / $site_width) * $site_width}]
}

proc row_orient {x y} {
  foreach segment [dict get $::rows $y] {
    lassign $segment left right orient
    if {$x >= $left && $x < $right} {
      return $orient
    }
  }
  utl::error FLW 976 "No row under ($x, $y)."
}

# A group is placed as runs of abutting cells, each with its own tie cell,
# so that a tie net stays within its run. A run goes where its cells'
# sites are free with a site to spare at each end. A flop run is its tie
# cell and the flop, whose M2 obstructions must meet no wire, and whose
# pins' M2 should meet none either. A gate run should have one M2 track
# over its whole length free of other nets' wires, for the tie wire. Where
# no such place lies within SPARE_RUN_REACH of the point, the run takes
# the nearest place without the second rule, and the router moves the
# wires that are in the way. Of such places the one nearest the point is
# taken.
proc place_run {masters point kind {free_track 1}} {
  global gaps tracks flop_keep_outs strict_keep_outs row_height row_base row_lines site_width reach_run
  lassign $point px py
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set tie_width [[lindex $masters 0] getWidth]
  # M2 tracks, by offset in nm from an R0 row's edge, that the gates' M1
  # pins span
  set offsets [expr {$free_track && $kind ne "flop" ? {45 81 117 153 189} : {any}}]
  set best {}
  set best_cost inf
  set centre [expr {max(0, ($py - $row_base) / $row_height)}]
  for {set step 0} {$step < 2 * [llength $row_lines]} {incr step} {
    set index [expr {$step % 2 ? $centre - ($step + 1) / 2 : $centre + $step / 2}]
    set y [expr {$row_base + $index * $row_height}]
    set dy [expr {abs($y + $row_height / 2 - $py)}]
    if {$dy - $row_height >= $best_cost} {
      break
    }
    if {![dict exists $gaps $y]} {
      continue
    }
    set keep_outs {}
    set flop_map [expr {$free_track ? $strict_keep_outs : $flop_keep_outs}]
    if {$kind eq "flop" && [dict exists $flop_map $y]} {
      foreach range [dict get $flop_map $y] {
        lassign $range from to
        lappend keep_outs [list [expr {$from - $tie_width}] [expr {$to - $tie_width}]]
      }
    }
    set span $width
    foreach gap [dict get $gaps $y] {
      lassign $gap left right
      set gap_low [expr {$left + $site_width}]
      set gap_high [expr {$right - $site_width}]
      if {$gap_high - $gap_low < $width} {
        continue
      }
      foreach offset $offsets {
        set taken [expr {[dict exists $tracks $y,$offset] && $offset ne "any" ? [dict get $tracks $y,$offset] : {}}]
        foreach piece [complement $taken $gap_low $gap_high] {
          lassign $piece low high
          set origins [complement $keep_outs $low [expr {min($high - $span, $gap_high - $width)}]]
          foreach origin $origins {
            lassign $origin low high
            set x [site_up [expr {min(max($px - $width / 2, $low), $high)}]]
            if {$x > $high} {
              set x [expr {$x - $site_width}]
            }
            if {$x < $low} {
              continue
            }
            set cost [expr {$dy + abs($x + $width / 2 - $px)}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $y $x]
            }
          }
        }
      }
    }
  }
  if {$free_track && ($best eq "" || $best_cost > $reach_run)} {
    return [place_run $masters $point $kind 0]
  }
  if {$best eq ""} {
    utl::error FLW 973 "No place for a $kind run near ([ord::dbu_to_microns $px], [ord::dbu_to_microns $py])."
  }
  lassign $best y x
  cut $y $x [expr {$x + $width}]
  return [list $x $y $best_cost]
}

# Runs of a group: each flop with its tie cell, then the gates in two runs
# with a tie cell in the middle of each
set kinds {}
foreach entry [dict get $groups kinds] {
  dict with entry {
    for {set i 0} {$i < $per_group} {incr i} {
      dict lappend kinds $kind [list [$db findMaster $master] ${kind}_$i]
    }
  }
}
dict for {kind cells} $kinds {
  foreach cell $cells {
    if {[lindex $cell 0] eq "NULL"} {
      utl::error FLW 974 "No master for spare $kind."
    }
  }
}
set ties [dict get $kinds tielo]
if {[llength $ties] != [llength [dict get $kinds flop]] + 2} {
  utl::error FLW 978 "A group needs a tie cell for each flop and two for its gates."
}
set runs {}
set tie_index 0
foreach flop [dict get $kinds flop] {
  lappend runs [list flop [list [lindex $ties $tie_index] $flop]]
  incr tie_index
}
set gates {}
dict for {kind cells} $kinds {
  if {[lsearch -exact {flop tielo} $kind] < 0} {
    lappend gates {*}$cells
  }
}
set half [expr {[llength $gates] / 2}]
foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
  set middle [expr {[llength $part] / 2}]
  lappend runs [list gate [linsert $part $middle [lindex $ties $tie_index]]]
  incr tie_index
}

# The incremental global route follows the new nets from here
global_route -start_incremental

set reach_run [ord::microns_to_dbu $::env(SPARE_RUN_REACH)]
set group 0
set placed 0
set worst_offset 0
set spare_cells {}
set spare_nets {}
foreach point $points {
  set name [format "%sg%02d" $prefix $group]
  set members {}
  set tie_nets {}
  set first 1
  foreach run $runs {
    lassign $run kind cells
    set masters {}
    foreach cell $cells {
      lappend masters [lindex $cell 0]
    }
    lassign [place_run $masters $point $kind] x y cost
    set worst_offset [expr {max($worst_offset, $cost)}]
    utl::info FLW 979 [format "%s %s run at (%.3f, %.3f), %.2f um from its point." $name $kind \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns $cost]]
    if {$first} {
      set point [list [expr {$x + [[lindex $masters 1] getWidth]}] [expr {$y + $row_height / 2}]]
      set first 0
    }
    set net ""
    set loads {}
    foreach cell $cells {
      lassign $cell master suffix
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient [row_orient $x $y]
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      lappend members $inst
      incr x [$master getWidth]
      incr placed
      if {[string match tielo_* $suffix]} {
        set net [odb::dbNet_create $block ${name}_tie_[lindex [split $suffix _] 1]]
        $net setSigType SIGNAL
        [$inst findITerm L] connect $net
        lappend tie_nets $net
      } elseif {![string match tiehi_* $suffix]} {
        lappend loads $inst
      }
    }
    foreach inst $loads {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [lsearch -exact {SIGNAL CLOCK} [$mterm getSigType]] >= 0} {
          $iterm connect $net
        }
      }
    }
  }
  lappend spare_cells {*}$members
  lappend spare_nets {*}$tie_nets
  incr group
}

# Supplies first, since global_connect skips dont-touch cells
global_connect
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}
utl::info FLW 975 [format "Placed %d spare cells in %d groups, the farthest run %.2f um from its point." \
  $placed $group [ord::dbu_to_microns $worst_offset]]

# ---------------------------------------------------------------------------
# Guides of the tie nets
# ---------------------------------------------------------------------------
# route_ties.py routes them in a copy of this database in which every
# other net's wires are fixed
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/spares_congestion.rpt
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_0_spares_placed.odb
