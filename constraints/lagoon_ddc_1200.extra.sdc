# ---------------------------------------------------------------------------
# Scan inputs outside shift
# ---------------------------------------------------------------------------
# scan_in[0] to scan_in[15] reach only SI pins, through buffers into the
# tiles' first chain flops, and SI is read only while scan_en is high,
# which shift mode times at 200 MHz (make grade-scan-in-fanout proves the
# fan-out on the layout). At 833 ps the 40% budget of these east-edge pins
# leaves too little for the wire to the west tiles, so their setup is not
# timed outside shift. Hold stays.
if {$mode ne "shift"} {
  set_false_path -setup -from $compute_scan_in
}
