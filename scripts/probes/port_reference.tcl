# ===========================================================================
# port_reference.tcl : register that the port budgets count from
# ===========================================================================
# Run as: openroad -no_splash -no_init -threads 1 -exit port_reference.tcl
# Environment: PROBE_STA, the sta.tcl that a sign-off timing run wrote for
# one mode and corner, whose settings (libraries, database, extraction,
# SDC) are taken from its head. PROBE_PINS names clock pins to compare.
# Prints the mean clock arrival of clk at the registers, the register that
# the SDC's at_mean_arrival takes as the ports' reference, and the arrival
# of each named pin, in the SDC's unit (ps for this kit).
namespace eval ::so {}
set file [open $::env(PROBE_STA)]
set lines [split [read $file] \n]
close $file
foreach line $lines {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars|helper) } $line]} {
    eval $line
  }
}
foreach name {odb libs spef sdc vars helper} {
  if {![info exists ::so::$name]} {
    puts "port-reference: FAIL, $::env(PROBE_STA) sets no ::so::$name"
    exit 1
  }
}

suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source $::so::helper
set ::clock_tree_built 1
foreach {name value} $::so::vars {
  set ::env($name) $value
}
foreach sdc $::so::sdc {
  read_sdc $sdc
}

set mean [mean_clock_arrival clk]
set words [at_mean_arrival clk]
set reference [get_full_name [lindex $words end]]
puts [format "port-reference: mean arrival of clk %.2f ps, reference %s" $mean $reference]
foreach name [concat $reference $::env(PROBE_PINS)] {
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "port-reference: %-50s arrival %.2f ps, %+.2f ps from the mean" $name $arrival [expr {$arrival - $mean}]]
}
