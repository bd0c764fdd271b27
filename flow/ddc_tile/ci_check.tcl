# ===========================================================================
# ci_check.tcl : constraints, legality and supplies of the placed tile
# ===========================================================================

# Run through ORFS's 'run' target. The committed SDC is read afresh, and
# not the flow's canonical copy, so that the log shows any name in it that
# matches nothing.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TILE_CHECK_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set misses 0
proc miss {text} {
  global misses
  puts "MISS  $text"
  incr misses
}

# Clocks, port delays and endpoints, as check_setup judges them
if {[check_setup -verbose]} {
  puts "ok    check_setup is clean"
} else {
  miss "check_setup found the problems listed above"
}

# Legal once legalized, as the detailed placement stage will do it
detailed_placement
if {[catch {check_placement -verbose} message]} {
  miss "placement after legalization: $message"
} else {
  puts "ok    placement legalizes without violations"
}

# Every supply pin on its net, and each grid in one piece
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr floating
        if {$floating <= 10} {
          miss "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
      }
    }
  }
}
if {$floating > 10} {
  miss "[expr {$floating - 10}] more supply pins are on no supply net"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    miss "$supply grid: $message"
  }
}
if {!$floating} {
  puts "ok    every supply pin connected"
}

if {$misses} {
  puts "ci_check: $misses misses"
  exit 1
}
puts "ci_check: clean"
