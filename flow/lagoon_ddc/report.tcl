# ===========================================================================
# report.tcl : worst placed paths of the top by interface
# ===========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_REPORT_STAGE).odb $::env(TOP_REPORT_STAGE).sdc
estimate_parasitics -placement

# Registers whose names match a glob, for -from and -to
proc registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Tile pins whose names match a glob
proc tile_pins {tile pattern} {
  return [get_pins -quiet "$tile/$pattern"]
}

# One row a path group: worst setup slack at the slow corner, worst hold
# slack at the fast one, and the endpoint of the worst setup path. A tile's
# outputs are passed through, since its clock pin starts those paths.
proc row {label from to {way -from}} {
  if {![llength $from] || ![llength $to]} {
    puts [format "%-34s %10s" $label "no path"]
    return
  }
  # A search frees the paths of the one before, so each is read at once
  set setup [find_timing_paths $way $from -to $to -path_delay max -sort_by_slack]
  if {![llength $setup]} {
    puts [format "%-34s %10s" $label "untimed"]
    return
  }
  set setup_slack [get_property [lindex $setup 0] slack]
  set endpoint [get_full_name [get_property [lindex $setup 0] endpoint]]
  set hold [find_timing_paths $way $from -to $to -path_delay min -sort_by_slack]
  set hold_slack [get_property [lindex $hold 0] slack]
  puts [format "%-34s %10.1f %10.1f  %s" $label $setup_slack $hold_slack $endpoint]
}

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
puts "\nStage $::env(TOP_REPORT_STAGE), placement parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------
puts [format "\n%-34s %10s %10s  %s" "Paths" "setup ps" "hold ps" "worst setup endpoint"]
set feeder [registers {u_stream_feeder.*}]
row "pixel ports to input register" [get_ports pix_*] $feeder
for {set lane 0} {$lane < 8} {incr lane} {
  set unit [registers "gen_lane\\\[$lane\\\].u_lb_unit*"]
  row "input register to line buffer $lane" $feeder $unit
  row "line buffer $lane to tile $lane" $unit [tile_pins u_tile_$lane col_*]
}

set first {}
for {set pair 0} {$pair < 4} {incr pair} {
  set stage [registers "u_rec_merge.gen_first\\\[$pair\\\].*"]
  lappend first $stage
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    row "tile $tile records to M1 $pair" [tile_pins u_tile_$tile det_*] $stage -through
  }
}
set second {}
for {set pair 0} {$pair < 2} {incr pair} {
  set stage [registers "u_rec_merge.gen_second\\\[$pair\\\].*"]
  lappend second $stage
  row "M1 to M2 $pair" [concat {*}[lrange $first [expr {2 * $pair}] [expr {2 * $pair + 1}]]] $stage
}
set third [registers {u_rec_merge.u_merge_third.*}]
row "M2 to M3" [concat {*}$second] $third
set fifo [registers {u_rec_fifo.*}]
row "M3 to record FIFO" $third $fifo
row "record FIFO to rec_* ports" $fifo [get_ports {rec_valid rec_data[*]}]
row "rec_ready to record FIFO" [get_ports rec_ready] $fifo

# SRAM pins, whose reads start at the macro's clock pin
proc sram_pins {pattern direction} {
  set found {}
  foreach cell [get_cells *] {
    if {![string match $pattern [get_full_name $cell]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq $direction && ![string match */clk [get_full_name $pin]]} {
        lappend found $pin
      }
    }
  }
  return $found
}
row "to line buffer SRAMs" [all_registers -clock_pins] [sram_pins {gen_lane*u_lb_ram.u_macro} input]
row "from line buffer SRAMs" [sram_pins {gen_lane*u_lb_ram.u_macro} output] [all_registers -data_pins] -through
row "to coefficient bank" [all_registers -clock_pins] [sram_pins {u_coef_ctrl.u_coef_ram.u_macro} input]
row "from coefficient bank" [sram_pins {u_coef_ctrl.u_coef_ram.u_macro} output] [all_registers -data_pins] -through
row "to record FIFO SRAM" [all_registers -clock_pins] [sram_pins {u_rec_fifo.u_rec_ram.u_macro} input]
row "from record FIFO SRAM" [sram_pins {u_rec_fifo.u_rec_ram.u_macro} output] [all_registers -data_pins] -through

set coefficient [registers {u_coef_ctrl.*}]
set tiles {}
for {set tile 0} {$tile < 8} {incr tile} {
  lappend tiles {*}[tile_pins u_tile_$tile coef_*]
}
row "coefficient controller to tiles" $coefficient $tiles
row "tiles to coefficient controller" $tiles $coefficient -through
row "AHB ports to slave" [get_ports {h*}] [registers {u_ahb_slave.*}]
row "slave to AHB ports" [registers {u_ahb_slave.*}] [get_ports {hrdata[*] hreadyout hresp}]
