# ===========================================================================
# scan_swap.tcl : scan flops for every flop but the reset synchronizers'
# ===========================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# Loads of a net, followed through buffers and inverters
proc sinks_through_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# ---------------------------------------------------------------------------
# Reset synchronizers
# ---------------------------------------------------------------------------
# Found by connectivity: the first stage samples rst_n or hresetn, and the
# second stage samples the first. Both stay plain flops, so that a reset
# reaches its synchronizer in shift and capture alike.
set synchronizer {}
foreach port {rst_n hresetn} {
  set stages {}
  set net [[$block findBTerm $port] getNet]
  for {set stage 1} {$stage <= 2} {incr stage} {
    set flops {}
    foreach iterm [sinks_through_buffers $net] {
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"
          && [string match DFF* [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      }
    }
    if {[llength $flops] != 1} {
      error "scan_swap.tcl: stage $stage of the $port synchronizer has [llength $flops] flops"
    }
    set flop [lindex $flops 0]
    lappend synchronizer [$flop getName]
    set net [[$flop findITerm QN] getNet]
  }
}

# ---------------------------------------------------------------------------
# Swap
# ---------------------------------------------------------------------------
# DFFHQN and SDFH (DFFLQN and SDFL) share CLK, D and QN, and with SE low
# the scan flop is the same flop. swapMaster needs equal pin lists, so each
# flop is made anew under its own name. SI stays open until scan_stitch.tcl.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavour]} {
    continue
  }
  if {$name in $synchronizer} {
    continue
  }
  set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavour}]
  if {$master eq "NULL"} {
    error "scan_swap.tcl: no SDF${edge}x${drive}_ASAP7_75t_${flavour} for $name"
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

# A flop of any other kind has no scan twin and would be left off a chain
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] && [$inst getName] ni $synchronizer} {
    error "scan_swap.tcl: [$inst getName] ($master) has no scan twin"
  }
}
utl::info FLW 912 "Swapped $swapped flops for scan flops, kept the reset synchronizers [join $synchronizer {, }]."
