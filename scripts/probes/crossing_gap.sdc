# ===========================================================================
# crossing_gap.sdc : pin slack against path slack at tile crossings
# ===========================================================================
# Probe behind the flat timing check's measure (run lagoon_ddc-10), sourced
# by scripts/flat_timing.tcl through FLAT_EXTRA_SDC in both its sessions:
# at the first 30 and last 60 pins of u_tile_2 and u_tile_5 it compares
# the pin slack at a crossing's loads with the worst path through them.
# PROBE_CRPR=0 turns clock reconvergence pessimism removal off first.
if {[info exists ::env(PROBE_CRPR)] && $::env(PROBE_CRPR) eq "0"} {
  sta::set_crpr_enabled 0
}
set alone [expr {$::env(FLAT_TILE_SPEF) eq ""}]
set n 0
set maxgap -1e9
set mingap 1e9
foreach tile {u_tile_2 u_tile_5} {
  set pins [get_pins -of_objects [get_cells $tile]]
  foreach pin [concat [lrange $pins 0 29] [lrange $pins end-59 end]] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {[get_property $pin name] eq "clk" || $direction ni {input output}} {
      continue
    }
    if {$direction eq "input" && $alone} {
      set loads [list $pin]
    } else {
      set net [get_nets -quiet [expr {$direction eq "input" ? $name : [get_full_name [get_nets -of_objects $pin]]}]]
      set loads {}
      foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
          lappend loads $other
        }
      }
    }
    if {![llength $loads]} {
      continue
    }
    foreach {property delay} {slack_max max slack_min min} {
      set pin_worst INF
      foreach load $loads {
        set value [get_property $load $property]
        if {$value ne "INF" && ($pin_worst eq "INF" || $value < $pin_worst)} {
          set pin_worst $value
        }
      }
      set path_worst INF
      foreach path [find_timing_paths -through $loads -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$path_worst eq "INF" || $value < $path_worst} {
          set path_worst $value
        }
      }
      if {$pin_worst eq "INF" || $path_worst eq "INF"} {
        continue
      }
      set gap [expr {$path_worst - $pin_worst}]
      incr n
      if {$gap > $maxgap} {
        set maxgap $gap
        set maxpin "$name $delay"
      }
      if {$gap < $mingap} {
        set mingap $gap
        set minpin "$name $delay"
      }
    }
  }
}
if {!$n} {
  error "crossing_gap.sdc: no crossing was compared"
}
puts "crossing-gap: alone=$alone $n checks, path less pin slack from [format %.2f $mingap] ($minpin) to [format %.2f $maxgap] ($maxpin)"
