# ===========================================================================
# clock_report.tcl : clock arrivals against the mean, with the bus paths
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] paths.tcl]
set stage $::env(TOP_REPORT_STAGE)
set parasitics [load_stage $stage]
puts "\nStage $stage, $parasitics"

set misses 0
proc miss {text} {
  global misses
  incr misses
  puts "MISS  $text"
}

# Latency of a pin's rising edge for each clock and corner, in ps
proc arrival {pin} {
  set found {}
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
    dict for {corner time} $corners {
      dict set found $clock $corner [expr {$time * 1e12}]
    }
  }
  return $found
}

set tile_insertion [dict create WC [insertion $::env(TILE_LIB_SS)] BC [insertion $::env(TILE_LIB_FF)]]

# ---------------------------------------------------------------------------
# Register arrivals
# ---------------------------------------------------------------------------
# The registers of the top alone, as sign-off counts them: macros' pins
# and the tiles' own registers are left out
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk hclk} {
  if {![get_property [get_clocks $clock] is_propagated]} {
    miss "clock $clock is ideal: the database has no built tree"
  } elseif {![dict exists $latencies $clock]} {
    miss "clock $clock reaches no register"
  }
}
if {$misses} {
  puts "clock_report.tcl: $misses misses"
  exit 1
}

# Registers on port paths, by the clock of their ports: the endpoints of
# the paths from the inputs and the startpoints of those to the outputs
proc path_registers {way ports} {
  set found {}
  foreach path [find_timing_paths $way [get_ports $ports] -path_delay max \
                  -group_path_count 10000 -endpoint_path_count 1] {
    set pin [get_property $path [expr {$way eq "-from" ? "endpoint" : "startpoint"}]]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend found [get_full_name [get_cells -of_objects $pin]]
  }
  return $found
}
set port_registers [dict create]
foreach {clock inputs outputs} {
  clk  {pix_* rec_ready} {rec_valid rec_data[*]}
  hclk {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready} {hrdata[*] hreadyout hresp}
} {
  dict set port_registers $clock [concat [path_registers -from $inputs] [path_registers -to $outputs]]
}

set period [dict create clk [get_property [get_clocks clk] period] hclk [get_property [get_clocks hclk] period]]
foreach clock {clk hclk} {
  set window [expr {max(0.05 * [dict get $period $clock], 30.0)}]
  set ports [lsort -unique [dict get $port_registers $clock]]
  foreach corner {WC BC} {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[dict exists $corners $corner]} {
        dict set times [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "\n%-5s %-3s  %5d registers  mean %6.1f  min %6.1f  max %6.1f  skew %6.1f ps  window %.1f ps" \
      $clock $corner [llength $values] $mean $low $high [expr {$high - $low}] $window]

    # Port registers against the mean, west end and east end apart
    set worst {}
    foreach name $ports {
      set pin "$name/CLK"
      if {![dict exists $times $pin]} {
        continue
      }
      set off [expr {[dict get $times $pin] - $mean}]
      set end [expr {[string match u_stream_feeder* $name] ? "west" : "east"}]
      if {![dict exists $worst $end] || abs($off) > abs([lindex [dict get $worst $end] 0])} {
        dict set worst $end [list $off $name]
      }
      if {abs($off) > $window} {
        miss [format "%s %s: port register %s is %.1f ps from the mean" $clock $corner $name $off]
      }
    }
    dict for {end entry} $worst {
      lassign $entry off name
      puts [format "  %-4s end, worst port register  %+7.1f ps  %s" $end $off $name]
    }
    if {![dict size $worst]} {
      miss "$clock $corner: no port register found"
    }
    if {$clock ne "clk"} {
      continue
    }

    # Tiles: the clock pin's arrival plus the insertion of the timing model
    set insertion [dict get $tile_insertion $corner]
    for {set tile 0} {$tile < 8} {incr tile} {
      set pin [get_pins u_tile_$tile/clk]
      set at [arrival $pin]
      if {![dict exists $at clk $corner]} {
        miss "u_tile_$tile/clk has no clock arrival"
        continue
      }
      set pin_time [dict get $at clk $corner]
      puts [format "  u_tile_%d   pin %6.1f + insertion %6.1f = %6.1f ps, %+6.1f from the mean" \
        $tile $pin_time $insertion [expr {$pin_time + $insertion}] [expr {$pin_time + $insertion - $mean}]]
    }

    # SRAMs, which hang on the register tree
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
      set pin [get_pins [get_full_name $cell]/clk]
      set at [arrival $pin]
      if {![dict exists $at clk $corner]} {
        miss "[get_full_name $cell]/clk has no clock arrival"
        continue
      }
      set time [dict get $at clk $corner]
      puts [format "  SRAM  %6.1f ps, %+6.1f from the mean  %s" $time [expr {$time - $mean}] [get_full_name $cell]]
    }
  }
}

# ---------------------------------------------------------------------------
# Fabric clock
# ---------------------------------------------------------------------------
# hclk clocks the AHB slave and the fabric reset synchronizer alone. Their
# span in x is given against the record FIFO SRAM at the east end.
set block [ord::get_db_block]
set fifo_east 0
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]] && [string match -nocase *rec* [$inst getName]]} {
    set fifo_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}
set west 1e12
set east 0
dict for {pin corners} [dict get $latencies hclk] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![string match u_ahb_slave.* [$inst getName]] && ![string match u_fabric_reset.* [$inst getName]]} {
    miss "hclk clocks [$inst getName], outside the AHB slave"
  }
  set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
  set west [expr {min($west, $x)}]
  set east [expr {max($east, $x)}]
}
puts [format "\nhclk registers from x = %.1f to %.1f um, record FIFO SRAM to x = %.1f um, die %.1f um wide" \
  $west $east $fifo_east [ord::dbu_to_microns [[$block getDieArea] xMax]]]

# ---------------------------------------------------------------------------
# Feeder and record buses
# ---------------------------------------------------------------------------
row_heading
feeder_rows
record_rows

if {$misses} {
  puts "\nclock_report.tcl: $misses misses"
  exit 1
}
puts "\nclock_report.tcl: every port register within its window"
