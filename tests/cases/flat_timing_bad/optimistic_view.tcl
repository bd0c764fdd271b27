# ===========================================================================
# optimistic_view.tcl : tile views with one setup check made too small
# ===========================================================================

# A deliberate bad input of the flat timing check: tclsh optimistic_view.tcl
# SOURCE COPY. Both corners' views are copied, and the setup check of
# col_eval is lowered by 30 ps, so that the slow view is 30 ps optimistic
# at that pin of every tile.
lassign $argv source copy
file mkdir $copy
foreach name {ddc_tile_ss.lib ddc_tile_ff.lib ddc_tile.lef} {
  file copy -force [file join $source $name] [file join $copy $name]
}

set path [file join $copy ddc_tile_ss.lib]
set file [open $path]
set lines [split [read $file] \n]
close $file

set pin ""
set check ""
set changed 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type : (\S+);} $line -> check]} {
  } elseif {$pin eq "col_eval" && $check eq "setup_rising" && [regexp {^(\s*values\(")([^"]+)("\);.*)$} $line -> head value tail]} {
    set line [format "%s%.5f%s" $head [expr {$value - 30.0}] $tail]
    incr changed
  }
  lappend output $line
}
if {$changed != 2} {
  puts "optimistic-view: found $changed setup values of col_eval in $path, expected 2"
  exit 1
}
set file [open $path w]
puts -nonewline $file [join $output \n]
close $file
puts "optimistic-view: col_eval setup lowered by 30 ps in $path"
