# ===========================================================================
# scan_in_fanout.tcl : scan inputs reach only SI pins under scan_en
# ===========================================================================

set enable_port scan_en
set tile_master ddc_tile

if {[info exists ::env(SCAN_PORTS)] && [string trim $::env(SCAN_PORTS)] ne ""} {
  set scan_ports $::env(SCAN_PORTS)
} else {
  set scan_ports {}
  for {set i 0} {$i < 16} {incr i} {
    lappend scan_ports "scan_in\[$i\]"
  }
}

set misses 0
set unclassified 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}
proc fail_now {text} {
  puts "scan-in-fanout: FAIL, $text"
  exit 1
}

proc read_block {label variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail_now "$variable does not name the $label database"
  }
  set path $::env($variable)
  set db [odb::dbDatabase_create]
  if {![file readable $path] || [catch {odb::read_db $db $path} message]} {
    fail_now "no readable $label database ($path)"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail_now "the $label database holds no block ($path)"
  }
  puts [format "      %-4s %s" $label $path]
  return [$chip getBlock]
}

# ---------------------------------------------------------------------------
# Cell kinds
# ---------------------------------------------------------------------------
proc signal_pins {master direction} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Repeaters must have exactly one signal input and one output, so that a
# cell named like a buffer but with more pins is never walked through.
proc cell_kind {master} {
  global tile_master
  set name [$master getName]
  set inputs [llength [signal_pins $master INPUT]]
  set outputs [llength [signal_pins $master OUTPUT]]
  set repeater [expr {$inputs == 1 && $outputs == 1 && ![llength [signal_pins $master INOUT]]}]
  if {[regexp {^(BUF|HB[0-9])} $name]} {
    return [expr {$repeater ? "buffer" : "unknown"}]
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return [expr {$repeater ? "inverter" : "unknown"}]
  }
  if {[string match SDFH* $name]} {
    set pins [concat [signal_pins $master INPUT] [signal_pins $master OUTPUT]]
    foreach pin {D SI SE CLK} {
      if {$pin ni $pins} {
        return unknown
      }
    }
    return scan_flop
  }
  if {$name eq $tile_master} {
    return tile
  }
  if {[string match BLOCK* [$master getType]]} {
    return macro
  }
  if {[$master getType] eq "CORE" && $outputs > 0} {
    return logic
  }
  return unknown
}

proc span {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [expr {$low == $high ? $low : "$low to $high"}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc master_name {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list bterm $bterm]
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Forward walk through repeaters
# ---------------------------------------------------------------------------
# Returns the counts of buffers and inverters passed, the terminal loads
# and any net on the way with a second driver.
proc walk_forward {net} {
  set buffers 0
  set inverters 0
  set loads {}
  set problems {}
  set visited [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} {
      lappend problems "the walk returns to net [$net getName]"
      continue
    }
    dict set visited [$net getName] 1
    if {[llength [drivers $net]] != 1} {
      lappend problems "net [$net getName] has [llength [drivers $net]] drivers"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set inst [$iterm getInst]
      set kind [cell_kind [$inst getMaster]]
      if {$kind in {buffer inverter} && [$iterm getIoType] eq "INPUT"} {
        incr [expr {$kind eq "buffer" ? "buffers" : "inverters"}]
        set output [$inst findITerm [lindex [signal_pins [$inst getMaster] OUTPUT] 0]]
        if {[$output getNet] eq "NULL"} {
          lappend problems "[pin_name $output] ([master_name $output]) is unconnected"
        } else {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} {
        lappend loads [list bterm $bterm]
      }
    }
  }
  return [list $buffers $inverters $loads $problems]
}

# ---------------------------------------------------------------------------
# Backward trace of an enable pin
# ---------------------------------------------------------------------------
# Returns ok or a reason, then the buffers and inverters passed. Results
# are kept per net, because many flops share the last buffer.
set enable_traces [dict create]
proc trace_enable {iterm} {
  global enable_port enable_traces
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return [list "[pin_name $iterm] is unconnected" 0 0]
  }
  set start [$net getName]
  if {[dict exists $enable_traces $start]} {
    return [dict get $enable_traces $start]
  }
  set buffers 0
  set inverters 0
  set result ""
  for {set depth 0} {$depth < 256 && $result eq ""} {incr depth} {
    set found [drivers $net]
    if {[llength $found] != 1} {
      set result [list "net [$net getName] has [llength $found] drivers" $buffers $inverters]
      break
    }
    lassign [lindex $found 0] type driver
    if {$type eq "bterm"} {
      if {[$driver getName] eq $enable_port} {
        set result [list ok $buffers $inverters]
      } else {
        set result [list "net [$net getName] is driven by port [$driver getName]" $buffers $inverters]
      }
      break
    }
    set inst [$driver getInst]
    set kind [cell_kind [$inst getMaster]]
    if {$kind ni {buffer inverter}} {
      set result [list "net [$net getName] is driven by [pin_name $driver] ([master_name $driver])" $buffers $inverters]
      break
    }
    incr [expr {$kind eq "buffer" ? "buffers" : "inverters"}]
    set net [[$inst findITerm [lindex [signal_pins [$inst getMaster] INPUT] 0]] getNet]
    if {$net eq "NULL"} {
      set result [list "the input of [$inst getName] ([[$inst getMaster] getName]) is unconnected" $buffers $inverters]
    }
  }
  if {$result eq ""} {
    set result [list "no port within 256 cells" $buffers $inverters]
  }
  dict set enable_traces $start $result
  return $result
}

# ---------------------------------------------------------------------------
# Check of one scan input port
# ---------------------------------------------------------------------------
# Returns the tile pins reached, so that the tile's own walk can cover them.
proc check_port {block port} {
  global enable_port unclassified
  set level [$block getName]
  set label "$level $port"
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    miss "$label: no such port"
    return {}
  }
  if {[$bterm getIoType] ne "INPUT"} {
    miss "$label: the port is [$bterm getIoType], not INPUT"
    return {}
  }
  if {[$bterm getNet] eq "NULL"} {
    miss "$label: the port has no net"
    return {}
  }

  lassign [walk_forward [$bterm getNet]] buffers inverters loads problems
  set port_misses {}
  foreach problem $problems {
    lappend port_misses $problem
  }
  if {![llength $loads]} {
    lappend port_misses "reaches no load"
  }

  # Terminal loads
  set reached {}
  set tile_pins {}
  set enable_buffers {}
  set enable_inverters {}
  foreach load $loads {
    lassign $load type term
    if {$type eq "bterm"} {
      lappend port_misses "reaches output port [$term getName]"
      continue
    }
    set pin [[$term getMTerm] getName]
    set kind [cell_kind [[$term getInst] getMaster]]
    set enable ""
    if {$kind eq "scan_flop" && $pin eq "SI"} {
      set enable [[$term getInst] findITerm SE]
    } elseif {$kind eq "tile" && [string match scan_in* $pin]} {
      set enable [[$term getInst] findITerm $enable_port]
      if {$enable eq "NULL"} {
        lappend port_misses "[pin_name $term] sits on a tile without a $enable_port pin"
        continue
      }
      lappend tile_pins $pin
    } elseif {$kind eq "unknown"} {
      lappend port_misses "[pin_name $term] ([master_name $term]) is a cell that cannot be classified"
      incr unclassified
      continue
    } else {
      lappend port_misses "[pin_name $term] ([master_name $term]) is not a scan input"
      continue
    }

    # The load's own enable
    lassign [trace_enable $enable] status enable_buffer_count enable_inverter_count
    if {$status ne "ok"} {
      lappend port_misses "[pin_name $term] is not held by $enable_port, [pin_name $enable] fails: $status"
    } elseif {$enable_inverter_count % 2} {
      lappend port_misses "[pin_name $term]: [pin_name $enable] has odd parity to $enable_port\
        (inverter count $enable_inverter_count), so it is high in functional mode"
    } else {
      lappend reached [pin_name $term]
      lappend enable_buffers $enable_buffer_count
      lappend enable_inverters $enable_inverter_count
    }
  }

  if {[llength $port_misses]} {
    foreach text $port_misses {
      miss "$label: $text"
    }
    return $tile_pins
  }
  set shown [join [lrange $reached 0 2] ", "]
  if {[llength $reached] > 3} {
    append shown " and [expr {[llength $reached] - 3}] more"
  }
  puts [format "ok    %-24s %d buffers %d inverters  %d load%s %s  %s to SE: %s buffers %s inverters, even" \
    $label $buffers $inverters [llength $reached] [expr {[llength $reached] == 1 ? "" : "s"}] $shown $enable_port \
    [span $enable_buffers] [span $enable_inverters]]
  return $tile_pins
}

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
set top [read_block top TOP_ODB]
set tile_pins {}
foreach port $scan_ports {
  lappend tile_pins {*}[check_port $top $port]
}
set tile_pins [lsort -unique $tile_pins]

# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
if {[info exists ::env(TILE_ODB)] && $::env(TILE_ODB) ne ""} {
  set tile [read_block tile TILE_ODB]
  if {[$tile getName] ne $tile_master} {
    fail_now "the tile database holds [$tile getName], not $tile_master"
  }
  set tile_ports {}
  foreach bterm [$tile getBTerms] {
    if {[string match scan_in* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
      lappend tile_ports [$bterm getName]
    }
  }
  if {![llength $tile_ports]} {
    miss "$tile_master: no input port named scan_in*"
  }
  foreach pin $tile_pins {
    if {$pin ni $tile_ports} {
      miss "$tile_master: the top reaches tile pin $pin, which the tile database lacks"
    }
  }
  set enable_traces [dict create]
  foreach port [lsort -dictionary $tile_ports] {
    check_port $tile $port
  }
} elseif {[llength $tile_pins]} {
  puts "note  TILE_ODB is not set, so the walk ends at the tile pins ([join $tile_pins {, }])"
}

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------
if {$unclassified} {
  puts "scan-in-fanout: $unclassified loads are of a cell kind that cannot be classified"
}
if {$misses} {
  puts "scan-in-fanout: FAIL"
  exit 1
}
puts "scan-in-fanout: PASS"
