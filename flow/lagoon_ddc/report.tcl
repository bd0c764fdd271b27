# ===========================================================================
# report.tcl : worst paths of the top by interface
# ===========================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] paths.tcl]
set parasitics [load_stage $::env(TOP_REPORT_STAGE)]

# ---------------------------------------------------------------------------
# Whole design
# ---------------------------------------------------------------------------
puts "\nStage $::env(TOP_REPORT_STAGE), $parasitics"
puts [format "setup WNS at WC %.1f ps, TNS %.1f ps, hold WNS at BC %.1f ps" \
  [worst_slack max WC] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst_slack min BC]]

# Standard cells by kind, taps and fillers aside
set kinds [dict create logic {0 0.0} hold {0 0.0} clock {0 0.0}]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set kind [expr {[string match hold* $name] ? "hold"
    : [regexp {^(clkbuf|delaybuf|clock_trim|sram_clock_buffer|clkload)} $name] ? "clock" : "logic"}]
  lassign [dict get $kinds $kind] count area
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  dict set kinds $kind [list [incr count] $area]
}
dict for {kind entry} $kinds {
  puts [format "%-6s cells %6d  %8.1f um2" $kind {*}$entry]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------
row_heading
feeder_rows
record_rows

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
