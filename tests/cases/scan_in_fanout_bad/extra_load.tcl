# ===========================================================================
# extra_load.tcl : top copy with a spare gate on scan_in[1]
# ===========================================================================

# A deliberate bad input of the scan input fanout check, written to
# SCAN_IN_BAD_ODB. Input A of the first spare NAND2 in name order leaves
# its tie net and joins the net of port scan_in[1], which gives the port a
# functional load beside its chain.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SCAN_IN_BAD_SOURCE)
set block [[$db getChip] getBlock]

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand2_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} {
  puts "extra_load.tcl: the database holds no spare NAND2"
  exit 1
}
set spare [$block findInst [lindex [lsort $spares] 0]]
set victim [$spare findITerm A]

# Spares and their tie nets are dont_touch, which blocks the reconnection
$spare setDoNotTouch 0
[$victim getNet] setDoNotTouch 0

set net [[$block findBTerm {scan_in[1]}] getNet]
$net setDoNotTouch 0
$victim disconnect
$victim connect $net
puts "extra_load.tcl: scan_in\[1\] also drives [$spare getName]/A"
odb::write_db $db $::env(SCAN_IN_BAD_ODB)
