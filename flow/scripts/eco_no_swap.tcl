# TIMING ECO WITHOUT PIN SWAPS
# The ECO stage of eco.tcl, with its setup repair told not to swap pins. A swap reconnects the
# net's pins, and OpenSTA then drops the net's SPEF annotation, so the session times that net with
# no wire at all. In a session on P22's second round with the sign-off command's SPEF, reconnecting
# one load of head 1's horizon compare net _076623_ took its wire capacitance from 5.4 fF to 0 and
# its stage 0.09 ns faster; resizing a cell on it kept the annotation. P22's second and third
# rounds swapped 32 and 27 pins on head 1's worst paths, and the second round's session read
# +0.125 ns where the sign-off command's extraction of the round then read -0.230 ns.
rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    lappend args -skip_pin_swap
  }
  uplevel 1 [list eco_repair_timing {*}$args]
}
source [file join [file dirname [info script]] eco.tcl]
