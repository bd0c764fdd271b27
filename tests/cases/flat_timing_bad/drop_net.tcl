# ===========================================================================
# drop_net.tcl : a SPEF copy with one loaded net removed
# ===========================================================================

# A deliberate bad input of the flat timing check: tclsh drop_net.tcl
# SOURCE COPY. The first net with a load loses its *D_NET section, so its
# driver is left without parasitics in every tile.
lassign $argv source copy
set file [open $source]
set text [read $file]
close $file

set start [string first "\n*D_NET " $text]
while {$start >= 0} {
  set end [string first "\n*END" $text $start]
  set section [string range $text $start [expr {$end + 4}]]
  if {[regexp -line {^\*[IP] \S+ I( |$)} $section]} {
    break
  }
  set start [string first "\n*D_NET " $text $end]
}
if {$start < 0} {
  puts "drop-net: no net with a load in $source"
  exit 1
}
regexp {^\n\*D_NET (\S+)} $section -> net
file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file "[string range $text 0 [expr {$start - 1}]][string range $text [expr {$end + 5}] end]"
close $file
puts "drop-net: removed $net from [file tail $source]"
