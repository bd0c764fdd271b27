# ===========================================================================
# scan_stitch.tcl : seventeen scan chains stitched by placement
# ===========================================================================

set block [ord::get_db_block]

proc location {inst} {
  return [pin_location [$inst getBBox]]
}

proc pin_location {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The port that clocks a register, through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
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
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}

# The register that drives a net, through buffers and inverters
proc source_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A net for a pin, made if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A net left with nothing to drive goes, with the tie cell or the buffers
# that drove it. Timing-driven placement may have buffered the tiles' scan
# pins before the chains replace those connections.
proc drop_if_unloaded {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net "NULL"
    foreach inst $drivers {
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
      } elseif {[regexp {^TIE(HI|LO)} $master]} {
        odb::dbInst_destroy $inst
      }
    }
  }
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------
set compute {}
set fabric {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  switch -- [clock_source $inst] {
    clk     { lappend compute $inst }
    hclk    { lappend fabric $inst }
    default { error "scan_stitch.tcl: no clock port found for [$inst getName]" }
  }
}

# A synchronizer's first stage samples a register of the other clock. Its
# second stage joins it as one unit, so that a chain passes from the first
# stage straight to the second and never ends on the first.
proc units {flops other} {
  set foreign [dict create]
  foreach flop $other {
    dict set foreign $flop 1
  }
  set follower [dict create]
  set first [dict create]
  foreach flop $flops {
    set source [source_register [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $foreign $source]} {
      dict set first $flop 1
    }
  }
  foreach flop $flops {
    set source [source_register [[$flop findITerm D] getNet]]
    if {$source ne "" && [dict exists $first $source]} {
      dict set follower $source $flop
    }
  }
  set second [dict create]
  dict for {stage next} $follower {
    dict set second $next 1
  }
  set units {}
  foreach flop $flops {
    if {[dict exists $second $flop]} {
      continue
    }
    if {[dict exists $follower $flop]} {
      lappend units [list $flop [dict get $follower $flop]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}
set compute_units [units $compute $fabric]
set fabric_units [units $fabric $compute]

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# The clock gate of a flop, or "" for a flop on the free-running tree
proc clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$driver getInst] getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Units are taken nearest first, from the one farthest from the chain's end
# to the one nearest it, so that the chain ends beside the pin it feeds. A
# step to a flop behind another clock gate counts 60 um more, so that a
# chain finishes one gated branch before it moves to the next: scan paths
# from QN straight to SI have no delay of their own, and every step
# between clock branches needs hold buffers.
proc order {units end} {
  if {![llength $units]} {
    return {}
  }
  set remaining {}
  foreach unit $units {
    lappend remaining [list $unit [location [lindex $unit 0]] [clock_gate [lindex $unit 0]]]
  }
  set farthest 0
  for {set i 1} {$i < [llength $remaining]} {incr i} {
    if {[distance [lindex $remaining $i 1] $end] > [distance [lindex $remaining $farthest 1] $end]} {
      set farthest $i
    }
  }
  set here [lindex $remaining $farthest 1]
  set gate [lindex $remaining $farthest 2]
  set chain [lindex $remaining $farthest 0]
  set remaining [lreplace $remaining $farthest $farthest]
  set penalty [ord::microns_to_dbu 60]
  while {[llength $remaining]} {
    set nearest -1
    set best 0
    for {set i 0} {$i < [llength $remaining]} {incr i} {
      set gap [distance [lindex $remaining $i 1] $here]
      if {[lindex $remaining $i 2] ne $gate} {
        set gap [expr {$gap + $penalty}]
      }
      if {$nearest < 0 || $gap < $best} {
        set best $gap
        set nearest $i
      }
    }
    lassign [lindex $remaining $nearest] unit here gate
    lappend chain {*}$unit
    set remaining [lreplace $remaining $nearest $nearest]
  }
  return $chain
}

# A buffer of its own beside each scan pin, as buffer_ports gave every other
# port before the chains existed. It joins net from to net to.
proc port_buffer {bterm from to} {
  set block [ord::get_db_block]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "${name}_buffer"]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  set die [$block getDieArea]
  set pin [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {min(max([$pin xMin], [$die xMin]), [$die xMax] - $width)}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
}

# Link the flops from an input port, and return the net of the last flop
proc link {flops port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set name [string map {[ _ ] {}} $port]
  set pin_net [$bterm getNet]
  if {$pin_net eq "NULL"} {
    set pin_net [odb::dbNet_create $block "${name}_pin"]
    $bterm connect $pin_net
  }
  set net [odb::dbNet_create $block "${name}_chain"]
  port_buffer $bterm $pin_net $net
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
  }
  return $net
}

# Link the flops from net, and return the net of the last flop
proc link_net {flops net} {
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [pin_net [$flop findITerm QN] "[$flop getName]_scan"]
  }
  return $net
}

# Move an output port from its tie cell onto a buffer of net
proc drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  drop_if_unloaded $old
  set pin_net [odb::dbNet_create $block "[string map {[ _ ] {}} $port]_pin"]
  $bterm connect $pin_net
  port_buffer $bterm $net $pin_net
}

# ---------------------------------------------------------------------------
# Compute chains
# ---------------------------------------------------------------------------
# Chain j enters its tile first: scan_in[j] drives chain j mod 2 of tile
# j/2, as the RTL connects it, and the tile's scan output then runs
# through a segment of spine flops to scan_out[j]. Only top-level flops are
# stitched, so the tiles' scan inputs keep their RTL drivers. The spine
# flops go to the tile whose column and row they are nearest, in eight
# groups of equal size: four columns by x, each halved by y between the
# south tile and the north one. Each group gives two segments, by x.
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ddc_tile"} {
    regexp {(\d+)} [$inst getName] -> index
    dict set tiles $index $inst
  }
}

proc by_x {a b} {
  return [expr {[lindex [location [lindex $a 0]] 0] - [lindex [location [lindex $b 0]] 0]}]
}
proc by_y {a b} {
  return [expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}]
}
proc split_even {items parts} {
  set pieces {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $items [expr {$count * $part / $parts}] [expr {$count * ($part + 1) / $parts - 1}]]
  }
  return $pieces
}

set columns [split_even [lsort -command by_x $compute_units] 4]
for {set column 0} {$column < 4} {incr column} {
  lassign [split_even [lsort -command by_y [lindex $columns $column]] 2] south north
  foreach tile [list $column [expr {$column + 4}]] group [list $south $north] {
    set inst [dict get $tiles $tile]
    foreach part {0 1} segment [split_even [lsort -command by_x $group] 2] {
      set chain [expr {2 * $tile + $part}]
      # The tile's scan input must still hang on its own port
      set tile_in [[$inst findITerm "scan_in\[$part\]"] getNet]
      if {$tile_in eq "NULL"} {
        error "scan_stitch.tcl: [$inst getName]/scan_in\[$part\] is on no net"
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      set flops [order $segment [pin_location [$out getBBox]]]
      set tile_out [pin_net [$inst findITerm "scan_out\[$part\]"] "[$inst getName]_scan_out_$part"]
      drive_port "scan_out\[$chain\]" [link_net $flops $tile_out]
      utl::info FLW 913 "Chain $chain: chain $part of [$inst getName], then [llength $flops] spine flops."
    }
  }
}

# ---------------------------------------------------------------------------
# Fabric chain
# ---------------------------------------------------------------------------
set out [$block findBTerm "scan_out\[16\]"]
set flops [order $fabric_units [pin_location [$out getBBox]]]
drive_port "scan_out\[16\]" [link $flops "scan_in\[16\]"]
utl::info FLW 914 "Chain 16: [llength $flops] fabric flops."
