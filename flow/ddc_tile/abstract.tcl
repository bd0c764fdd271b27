# ===========================================================================
# abstract.tcl : LEF and one-corner Liberty of the tile
# ===========================================================================

# Run through ORFS's 'run' target with CORNERS set to one corner. With two
# corners loaded, the fast view would get the slow clock-to-output and hide
# hold misses at the top. A routed database comes with its SPEF and is
# timed on its built tree, so that the views carry its insertion delay.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_VIEW_ODB)
set spef [string trim $::env(TILE_VIEW_SPEF)]
set ::clock_tree_built [expr {$spef ne ""}]
source $::env(LAYER_PARASITICS_FILE)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write_timing_model counts a port's driving cell into every arc, so the
# SDC leaves set_driving_cell out for views. The SPEF is read again after
# the SDC, whose set_load would otherwise stale it.
set ::env(TILE_TIMING_VIEW) 1
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
  read_spef $spef
}

set corner $::env(CORNERS)
set name [dict get {WC ss TC tt BC ff} $corner]
file mkdir $::env(TILE_VIEW_DIR)
write_timing_model -library_name ddc_tile_$name -cell_name ddc_tile \
  $::env(TILE_VIEW_DIR)/ddc_tile_$name.lib
utl::info FLW 906 "Wrote the $name view from [file tail $::env(TILE_VIEW_ODB)] with [expr {$spef ne "" ? "extracted" : "placement"}] parasitics."
if {$corner ne "WC"} {
  exit
}

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# Every layer is blocked over the tile except the reserved M6 bands, which
# are cut out of the M6 obstruction so that the top can route its buses
# there.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]

set bloated $::env(TILE_VIEW_DIR)/ddc_tile.bloated.lef
write_abstract_lef -bloat_occupied_layers $bloated
set input [open $bloated]
set lines [split [read $input] "\n"]
close $input

set output [open $::env(TILE_VIEW_DIR)/ddc_tile.lef w]
set in_obstruction 0
set on_m6 0
foreach text $lines {
  if {[string trim $text] eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $text -> layer]} {
    set on_m6 [expr {$layer eq "M6"}]
  } elseif {$in_obstruction && $on_m6 && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> indent x0 y0 x1 y1]} {
    set low $y0
    foreach band $bands {
      lassign $band band_low band_high
      if {$band_high <= $low || $band_low >= $y1} {
        continue
      }
      if {$band_low > $low} {
        puts $output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $band_low]
      }
      set low $band_high
    }
    if {$low < $y1} {
      puts $output [format "%sRECT  %s %.3f %s %.3f ;" $indent $x0 $low $x1 $y1]
    }
    continue
  }
  puts $output $text
}
close $output
file delete $bloated
utl::info FLW 905 "Wrote the abstract with [llength $bands] open M6 bands."
