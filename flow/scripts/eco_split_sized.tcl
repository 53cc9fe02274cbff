# TIMING ECO BY SIZING ALONE
# The stage of eco_split.tcl with its setup repair told not to buffer either. On P22 the fifth
# round's repair stopped the session with RSZ-0074 (no tree from the global routes for the net of
# _247942_/Y) while it tried to buffer head 1's compare, and in the fourth round every buffering
# attempt had failed (RSZ-0075) and the repair had inserted no buffer, so that round lost nothing
# by leaving buffering out.
rename repair_timing eco_sized_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    lappend args -skip_buffering
  }
  uplevel 1 [list eco_sized_repair_timing {*}$args]
}
source [file join [file dirname [info script]] eco_split.tcl]
