# ===========================================================================
# cut_enable.tcl : tile copy with one scan flop's SE tied low
# ===========================================================================

# A deliberate bad input of the scan shift simulation, written to
# SCAN_BAD_ODB. The flop in the middle of the name order keeps its SI and
# QN, and the chain traces as before. Its SE is cut from scan_en and tied
# low, which makes it take D in shift.
read_db $::env(SCAN_BAD_SOURCE)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [$inst getName]
  }
}
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_bad_tie]
set low [odb::dbNet_create $block scan_bad_low]
[$tie findITerm L] connect $low
[$victim findITerm SE] disconnect
[$victim findITerm SE] connect $low
puts "cut_enable.tcl: SE of [$victim getName] is tied low"
write_db $::env(SCAN_BAD_ODB)
