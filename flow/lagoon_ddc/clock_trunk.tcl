# ===========================================================================
# clock_trunk.tcl : clk trunk to the tiles and spine columns
# ===========================================================================

# The tiles face the spine in column pairs. The trunk runs from the west
# clk pin along the spine to its middle and splits twice, to a node in each
# of the four columns. A column node drives the column's two tile pins
# and, through a delay line that stands in for the tiles' insertion delay,
# the root of the column's spine tree, which the tree builder makes. post_cts.tcl then trims every branch to one arrival.
source [file join [file dirname [info script]] paths.tcl]

set ::trunk_buffer [[ord::get_db] findMaster $::env(TOP_TRIM_BUFFER)]
set ::trunk_count 0
set block [ord::get_db_block]
set span [ord::microns_to_dbu $::env(TOP_TRUNK_SPAN)]
set clearance [ord::microns_to_dbu 1.5]

# ---------------------------------------------------------------------------
# Floorplan by query
# ---------------------------------------------------------------------------
set macros {}
set tile_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
  if {$master eq "ddc_tile"} {
    lappend tile_pins [$inst findITerm clk]
  }
}
if {[llength $tile_pins] != 8} {
  error "clock_trunk.tcl: found [llength $tile_pins] tile clock pins, not 8"
}
set port [$block findBTerm clk]
set clock_net [$port getNet]
set port_box [$port getBBox]
set spine_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Columns by the x of their pin pairs
set columns [dict create]
foreach pin $tile_pins {
  lassign [centre_of [$pin getBBox]] x y
  dict lappend columns [expr {round($x / 1000.0)}] $pin
}
set column_x {}
foreach key [lsort -integer [dict keys $columns]] {
  set pins [dict get $columns $key]
  if {[llength $pins] != 2} {
    error "clock_trunk.tcl: tile column at x = $key um has [llength $pins] clock pins"
  }
  lappend column_x [lindex [centre_of [[lindex $pins 0] getBBox]] 0]
}
if {[llength $column_x] != 4} {
  error "clock_trunk.tcl: the tile pins form [llength $column_x] columns, not 4"
}

# The nearest x at height y outside every macro, for a trunk buffer
proc free_x {x y} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $::macros {
      if {$y > [$box yMin] - $::clearance && $y < [$box yMax] + $::clearance
          && $x > [$box xMin] - $::clearance && $x < [$box xMax] + $::clearance} {
        set left [expr {[$box xMin] - $::clearance}]
        set right [expr {[$box xMax] + $::clearance}]
        set x [expr {$x - $left < $right - $x ? $left : $right}]
        set moved 1
      }
    }
  }
  return $x
}

# ---------------------------------------------------------------------------
# Buffers
# ---------------------------------------------------------------------------
# A trunk buffer at x y driving a new net, fed from input. The tree
# builder skips a net driven by one of its own buffers of source type
# TIMING, so the trunk keeps the netlist's source type.
proc trunk_buffer {name input x y} {
  set inst [odb::dbInst_create $::block $::trunk_buffer $name]
  set net [odb::dbNet_create $::block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {int([free_x $x $y])}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $net
}

# A run of buffers from input to the point x1 y, no two more than a span
# apart, ending in a buffer there; returns the net of the last
proc trunk_run {name input x0 x1 y} {
  set steps [expr {max(1, int(ceil(abs($x1 - $x0) / double($::span))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set net [trunk_buffer "${name}_$step" $net $x $y]
  }
  return $net
}
set ::block $block
set ::macros $macros
set ::clearance $clearance
set ::span $span

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Loads of the port net, kept before the net is split
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[lsearch -exact $tile_pins $iterm] < 0} {
    lappend sinks $iterm
  }
}

foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set root_x [expr {[$port_box xMax] + [ord::microns_to_dbu 1]}]
set root [trunk_buffer clock_root $clock_net $root_x $spine_y]

set middle_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2.0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]

set middle [trunk_run clock_trunk $root $root_x $middle_x $spine_y]
set halves [list \
  [trunk_run clock_west $middle $middle_x $west_x $spine_y] \
  [trunk_run clock_east $middle $middle_x $east_x $spine_y]]

# ---------------------------------------------------------------------------
# Column nodes and delay lines
# ---------------------------------------------------------------------------
# The delay line covers the tiles' insertion less the spine tree's own
# estimated insertion, in steps of one buffer
set insertion [insertion $::env(TILE_LIB_SS)]
set line_length [expr {max(0, int(($insertion - $::env(TOP_SPINE_TREE_ESTIMATE)) / $::env(TOP_TRIM_STEP)))}]
set ::spine_roots {}
foreach column {0 1 2 3} {
  set x [lindex $column_x $column]
  set half [lindex $halves [expr {$column / 2}]]
  set half_x [expr {$column < 2 ? $west_x : $east_x}]
  set node [trunk_run "clock_column_$column" $half $half_x $x $spine_y]

  foreach pin [dict get $columns [expr {round($x / 1000.0)}]] {
    $pin connect $node
  }

  set net $node
  for {set step 1} {$step <= $line_length} {incr step} {
    set net [trunk_buffer "clock_line_${column}_$step" $net $x $spine_y]
  }
  set spine [odb::dbNet_create $block "clock_spine_$column"]
  $spine setSigType CLOCK
  set driver [[$net getFirstOutput] getInst]
  [$driver findITerm Y] disconnect
  odb::dbNet_destroy $net
  [$driver findITerm Y] connect $spine
  lappend ::spine_roots $spine
}

# Each spine sink goes to the column whose x is nearest
foreach iterm $sinks {
  lassign [centre_of [$iterm getBBox]] x y
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [lindex $::spine_roots $nearest]
}
foreach column {0 1 2 3} {
  utl::info FLW 941 [format "Column %d at x = %.1f um: %d spine sinks behind %d delay-line buffers." \
    $column [ord::dbu_to_microns [lindex $column_x $column]] [llength [[lindex $::spine_roots $column] getITerms]] $line_length]
}
utl::info FLW 942 "Clock trunk of $::trunk_count buffers, delay lines for an insertion of $insertion ps."

# ---------------------------------------------------------------------------
# Tree builder
# ---------------------------------------------------------------------------
# Given nets only are built, so the trunk stays as placed. A gated net
# gets a tree only if it is listed, so every clock gate's output is. The
# tree builder splits the names at blanks, so they go as one string.
set tree_nets [lmap net $::spine_roots {$net getName}]
lappend tree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 943 "The tree builder is given [llength $tree_nets] clock nets."
