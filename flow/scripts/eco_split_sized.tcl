# TIMING ECO BY SIZING ALONE
# The stage of eco_split.tcl with its setup repair told to size cells and do nothing else. On P22
# the fifth round's repair stopped the session with RSZ-0074 (no tree from the global routes for
# the net of _247942_/Y) while it tried to buffer head 1's compare, and, with buffering left out,
# crashed (signal 11) on its first move with buffer removal and gate cloning left in. In the
# fourth round every buffering attempt had failed (RSZ-0075), and the repair had only sized
# cells (13), so that round would have lost nothing by sizing alone.
rename repair_timing eco_sized_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    lappend args -skip_buffering -skip_gate_cloning -skip_buffer_removal
  }
  uplevel 1 [list eco_sized_repair_timing {*}$args]
}
source [file join [file dirname [info script]] eco_split.tcl]
