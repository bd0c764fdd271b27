# ===========================================================================
# place.tcl : spare-cell groups in the detail-placed database
# ===========================================================================

package require json

namespace eval spares {
  variable here [file dirname [file normalize [info script]]]
  variable root [file dirname [file dirname $here]]
}

# FAIL line, then the error that stops the stage
proc spares::fail {text} {
  puts "spares-place: FAIL [[ord::get_db_block] getName]: $text"
  utl::error FLW 990 "Spare groups: $text"
}

namespace eval spares {
  variable block [ord::get_db_block]
  variable db [ord::get_db]

  # -------------------------------------------------------------------------
  # Plan and grid
  # -------------------------------------------------------------------------
  variable groups_file [expr {[info exists ::env(SPARE_GROUPS)] && $::env(SPARE_GROUPS) ne "" ?
                              $::env(SPARE_GROUPS) : "$root/eco/spares/groups.json"}]
  if {[catch {
    set file [open $groups_file]
    variable plan [json::json2dict [read $file]]
    close $file
    variable prefix [dict get $plan prefix]
    variable reach [ord::microns_to_dbu [dict get $plan reach_um]]
  } message]} {
    fail "cannot read the group plan $groups_file ($message)"
  }
  if {![info exists ::env(SPARE_GRID)] || [llength $::env(SPARE_GRID)] != 6} {
    fail "SPARE_GRID must hold origin x y, pitch x y, columns and lines"
  }
  lassign $::env(SPARE_GRID) origin_x origin_y pitch_x pitch_y columns lines

  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      fail "the database already holds spare cells ([$inst getName])"
    }
  }

  # -------------------------------------------------------------------------
  # Free sites
  # -------------------------------------------------------------------------
  # Row segments by their lower edge. The top's rows are cut by the tiles,
  # so one edge can hold several segments.
  variable rows [dict create]
  variable row_base inf
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$row getOrient]]
    set row_base [expr {min($row_base, $y)}]
    variable site_width [$site getWidth]
    variable row_height [$site getHeight]
  }
  variable row_lines [lsort -integer [dict keys $rows]]

  variable busy [dict create]
  proc mark_busy {xmin ymin xmax ymax} {
    variable busy
    variable rows
    variable row_base
    variable row_height
    set first [expr {$row_base + max(0, ($ymin - $row_base) / $row_height) * $row_height}]
    for {set y $first} {$y < $ymax} {incr y $row_height} {
      if {$y + $row_height > $ymin && [dict exists $rows $y]} {
        dict lappend busy $y [list $xmin $xmax]
      }
    }
  }

  variable std_cells {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend std_cells [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_busy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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

  # Free intervals of each row edge, each with its segment's origin and
  # orientation
  variable gaps [dict create]
  dict for {y segments} $rows {
    set taken [expr {[dict exists $busy $y] ? [lsort -integer -index 0 [dict get $busy $y]] : {}}]
    set free {}
    foreach segment [lsort -integer -index 0 $segments] {
      lassign $segment left right orient
      foreach interval [complement $taken $left $right] {
        lappend free [list {*}$interval $left $orient]
      }
    }
    dict set gaps $y $free
  }

  # -------------------------------------------------------------------------
  # Grid points
  # -------------------------------------------------------------------------
  # A point with no standard cell within the plan's reach (inside a tile or
  # over an empty channel) gets no group
  variable points {}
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
  if {$points eq ""} {
    fail "no point of the grid $::env(SPARE_GRID) has a standard cell within reach"
  }
  utl::info FLW 991 "[llength $points] of $columns x $lines grid points of $pitch_x x $pitch_y um from ($origin_x, $origin_y) serve cells."

  # -------------------------------------------------------------------------
  # Runs of a group
  # -------------------------------------------------------------------------
  # Each flop with its own tie cell, then the gates in two runs with a tie
  # cell in the middle of each, as in the routed levels
  variable kinds {}
  foreach entry [dict get $plan kinds] {
    set master [$db findMaster [dict get $entry master]]
    if {$master eq "NULL"} {
      fail "no master [dict get $entry master] for spare [dict get $entry kind]"
    }
    for {set i 0} {$i < [dict get $entry per_group]} {incr i} {
      dict lappend kinds [dict get $entry kind] [list $master [dict get $entry kind]_$i]
    }
  }
  foreach kind {flop tielo} {
    if {![dict exists $kinds $kind]} {
      fail "the plan has no $kind kind"
    }
  }
  set ties [dict get $kinds tielo]
  if {[llength $ties] != [llength [dict get $kinds flop]] + 2} {
    fail "a group needs a tielo for each flop and two for its gates"
  }
  variable runs {}
  set tie_index 0
  foreach flop [dict get $kinds flop] {
    lappend runs [list flop [list [lindex $ties $tie_index] $flop]]
    incr tie_index
  }
  set gates {}
  dict for {kind cells} $kinds {
    if {$kind ni {flop tielo}} {
      lappend gates {*}$cells
    }
  }
  set half [expr {[llength $gates] / 2}]
  foreach part [list [lrange $gates 0 [expr {$half - 1}]] [lrange $gates $half end]] {
    lappend runs [list gate [linsert $part [expr {[llength $part] / 2}] [lindex $ties $tie_index]]]
    incr tie_index
  }

  # -------------------------------------------------------------------------
  # Search for free sites
  # -------------------------------------------------------------------------
  # A run takes the free sites nearest its point (row centre to point,
  # Manhattan) that hold it with a site to spare at each end. Rows are
  # searched outward until no nearer place can exist.
  proc place_run {width px py} {
    variable gaps
    variable row_base
    variable row_height
    variable row_lines
    variable site_width
    set best {}
    set best_cost inf
    set centre [expr {max(0, ($py - $row_base) / $row_height)}]
    for {set step 0} {$step < 2 * [llength $row_lines] + 2} {incr step} {
      set index [expr {$step % 2 ? $centre - ($step + 1) / 2 : $centre + $step / 2}]
      set y [expr {$row_base + $index * $row_height}]
      set dy [expr {abs($y + $row_height / 2 - $py)}]
      if {$dy - $row_height >= $best_cost} {
        break
      }
      if {![dict exists $gaps $y]} {
        continue
      }
      foreach gap [dict get $gaps $y] {
        lassign $gap left right origin orient
        set low [expr {$origin + (($left - $origin + $site_width - 1) / $site_width + 1) * $site_width}]
        set high [expr {$origin + (($right - $origin) / $site_width - 1) * $site_width - $width}]
        if {$high < $low} {
          continue
        }
        set x [expr {min(max($px - $width / 2, $low), $high)}]
        set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
        if {$x < $low} {
          incr x $site_width
        }
        set cost [expr {$dy + abs($x + $width / 2 - $px)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y $orient]
        }
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best x y
    set kept {}
    foreach gap [dict get $gaps $y] {
      lassign $gap left right origin orient
      foreach piece [complement [list [list $x [expr {$x + $width}]]] $left $right] {
        lappend kept [list {*}$piece $origin $orient]
      }
    }
    dict set gaps $y $kept
    return $best
  }

  # -------------------------------------------------------------------------
  # Groups
  # -------------------------------------------------------------------------
  # All places are found before any cell is made, so a level that cannot
  # take every group is left as it was. The first run goes nearest the
  # grid point and the others nearest the first.
  variable layout {}
  variable worst_spread 0
  variable worst_group ""
  set group 0
  foreach point $points {
    set name [format "%sg%02d" $prefix $group]
    lassign $point grid_x grid_y
    set px $grid_x
    set py $grid_y
    set spread 0
    set first 1
    foreach run $runs {
      lassign $run kind cells
      set width 0
      foreach cell $cells {
        incr width [[lindex $cell 0] getWidth]
      }
      set place [place_run $width $px $py]
      if {$place eq ""} {
        fail [format "group %s at (%.3f, %.3f) um has no free sites for its %s run of %.3f um" $name \
          [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] $kind [ord::dbu_to_microns $width]]
      }
      lassign $place x y orient
      set distance [expr {abs($y + $row_height / 2 - $grid_y) + abs($x + $width / 2 - $grid_x)}]
      set spread [expr {max($spread, $distance)}]
      if {$first} {
        set px [expr {$x + $width / 2}]
        set py [expr {$y + $row_height / 2}]
        set first 0
      }
      lappend layout [list $name $kind $cells $x $y $orient]
    }
    utl::info FLW 992 [format "%s at (%.3f, %.3f) um, the farthest run %.2f um from the point." $name \
      [ord::dbu_to_microns $grid_x] [ord::dbu_to_microns $grid_y] [ord::dbu_to_microns $spread]]
    if {$spread >= $worst_spread} {
      set worst_spread $spread
      set worst_group $name
    }
    incr group
  }

  # -------------------------------------------------------------------------
  # Cells and tie nets
  # -------------------------------------------------------------------------
  # Every input, a flop's CLK included, goes to the run's own TIELO. The
  # cells are locked, which detailed_placement treats as fixed.
  variable spare_cells {}
  variable spare_flops {}
  variable tie_nets {}
  foreach entry $layout {
    lassign $entry name kind cells x y orient
    set net ""
    set loads {}
    foreach cell $cells {
      lassign $cell master suffix
      set inst [odb::dbInst_create $block $master ${name}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      incr x [$master getWidth]
      if {[string match flop_* $suffix]} {
        lappend spare_flops $inst
      } else {
        lappend spare_cells $inst
      }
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
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          $iterm connect $net
        }
      }
    }
  }

  # Supplies before dont-touch, because global_connect skips dont-touch
  # cells
  source $root/flow/ddc_tile/connect.tcl

  # The flops are dont-touch too, as in the released spares. Their clock
  # pins are on tie nets, so the tree builder never reaches them.
  foreach inst [concat $spare_cells $spare_flops] {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  # -------------------------------------------------------------------------
  # Verdict
  # -------------------------------------------------------------------------
  if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
  }
  puts [format "spares-place: %s %d groups, %d cells (%d flops), worst spread %.2f um (%s)" [$block getName] \
    $group [expr {[llength $spare_cells] + [llength $spare_flops]}] [llength $spare_flops] \
    [ord::dbu_to_microns $worst_spread] [expr {$worst_group eq "" ? "none" : $worst_group}]]
  puts "spares-place: PASS [$block getName]"
}
