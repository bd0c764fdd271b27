# ===========================================================================
# pre_cts.tcl : SRAM clock pins taken off the net before the tree
# ===========================================================================

# The tree builder puts the SRAMs on its macro tree with the tiles, which
# would clock them a tile insertion delay ahead of the spine flops that
# read and write them. Their clock pins are cut here, and post_cts.tcl
# hangs them on the register tree. Hook scripts run inside a procedure,
# so the list is global.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts.tcl: [$inst getName]/clk is on no net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 920 "Took [llength $::sram_clocks] SRAM clock pins off the clock net."

# The trunk to the tiles and the spine columns, and the nets the tree
# builder is given
source [file join [file dirname [info script]] clock_trunk.tcl]
