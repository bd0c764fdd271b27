# ===========================================================================
# pre_cts.tcl : SRAM clock pins and their clock gates taken off the tree
# ===========================================================================
# As the top's own pre_cts.tcl, for the recovery's gated SRAMs too. The
# tree builder puts the SRAMs on its macro tree with the tiles, which
# would clock them a tile insertion delay ahead of the spine flops that
# read and write them, so their clock pins are cut here and post_cts.tcl
# hangs them on the register tree. An SRAM whose clock comes from a clock
# gate of its own (the recovery's wrappers) keeps it: the gate's clock
# input and output are cut as well, so that the tree builder neither
# clocks the gate from its macro tree nor is given a gated net without a
# sink, and post_cts.tcl joins them again with the gate between the
# register tree and the SRAM. Hook scripts run inside a procedure, so the
# lists are global.
set ::sram_clocks {}
set ::sram_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts.tcl: [$inst getName]/clk is on no net"
  }
  set driver [$net getFirstOutput]
  set gate ""
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [$driver getInst]
    set clock [[$gate findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      error "pre_cts.tcl: [$gate getName]/CLK is on no net"
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && [$other getInst] ne $inst} {
        error "pre_cts.tcl: [$gate getName] clocks more than [$inst getName]"
      }
    }
    lappend ::sram_gates [list [$inst getName] [$gate getName] [$net getName] [$clock getName]]
    [$gate findITerm CLK] disconnect
    [$gate findITerm GCLK] disconnect
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 920 "Took [llength $::sram_clocks] SRAM clock pins off the clock net, [llength $::sram_gates] with their clock gates."

# The trunk to the tiles and the spine columns, and the nets the tree
# builder is given
source $::env(TOP_FLOW_DIR)/clock_trunk.tcl
