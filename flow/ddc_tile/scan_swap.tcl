# ===========================================================================
# scan_swap.tcl : replace every functional flop by an SDFH scan flop
# ===========================================================================

proc scan_excluded {name} {
  foreach pattern $::env(TILE_SCAN_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DFFHQNxN and SDFHxN share CLK, D and QN, and with SE low SDFH is the same
# flop. swapMaster needs equal pin lists, so each flop is made anew under
# its own name. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  if {[scan_excluded $name]} {
    incr kept
    continue
  }

  set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$master eq "NULL"} {
    error "scan_swap.tcl: no SDFHx${drive}_ASAP7_75t_${flavour} for $name"
  }
  set scan [odb::dbInst_create $block $master "${name}.scan_swap"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# A flop of any other kind has no scan twin and would be left out
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && ![scan_excluded [$inst getName]]} {
    error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 902 "Swapped $swapped flops for scan flops, kept $kept."
