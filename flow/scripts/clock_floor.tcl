# CLOCK SKEW FLOOR
# P20's tree left 21 of head 0's solver, divider and multiplier registers at 2.03 to 2.11 ns at the
# slow corner, against 2.16 ns for the next register and 2.76 ns for the latest, so the skew between
# registers came to 0.72 ns against the specification's 0.6 ns. The tree stage's leaf balance
# judges a leaf net by its registers' mean, and these registers share leaves with later ones. Here
# each register on clk alone that is clocked more than the given window before the latest register
# gets delay cells in front of its own clock pin, enough to close the gap and no more, as long as
# the paths it launches keep a setup slack of zero or more after the shift; setup repair follows.
# It runs after the capture clock mend, whose delays already lift many early registers. The flops
# clocked early on purpose (the status outputs') are left alone. Hold into and out of a delayed
# register is left to the hold repair that follows. Returns the number of delay cells.
proc clock_floor {block window} {
  # The flops that launch the status outputs.
  set status_flops {}
  foreach port $::env(STATUS_OUTPUTS) {
    foreach cell [get_fanin -to [get_ports $port] -startpoints_only -only_cells -flat] {
      lappend status_flops [get_full_name $cell]
    }
  }
  puts "clock_floor: status flops left alone: [lsort -unique $status_flops]"
  set cell $::env(CLOCK_DELAY_CELL)
  set added 0
  set delayed [dict create]
  # One delay cell a register in each pass, as long as it stays below the bound, since a cell's
  # delay on a single clock pin is not known before it is in.
  for {set pass 1} {$pass <= 3} {incr pass} {
    # OpenSTA crashes on an arrival query before a full timing update.
    sta::worst_slack -max
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk"} continue
      if {![regexp {^(.*)/CLK$} [get_full_name $pin] -> register] || $register in $status_flops} continue
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      lappend arrivals [list $arrival $register]
    }
    if {![llength $arrivals]} {
      error "clock_floor: no register on clk has an arrival"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    if {$pass == 1} {
      set latest [lindex $arrivals end 0]
      set bound [expr {$latest - $window}]
    }
    puts [format "clock_floor: pass %d, latest register clock arrival %.3f ns, earliest %.3f ns at %s, bound %.3f ns" \
      $pass [lindex $arrivals end 0] [lindex $arrivals 0 0] [lindex $arrivals 0 1] $bound]
    set held {}
    set shifted 0
    foreach entry $arrivals {
      lassign $entry arrival register
      if {$arrival >= $bound} break
      # The register's own launches must keep a slack of zero or more once it is clocked later.
      set launches [find_timing_paths -path_delay max -from [get_pins $register/CLK] -group_path_count 1]
      if {[llength $launches]} {
        set launch_slack [expr {[[lindex $launches 0] slack] * 1e9}]
        if {$launch_slack - ($bound - $arrival) < 0.0} {
          lappend held [format "%s %.3f ns, launch slack %.3f ns" $register $arrival $launch_slack]
          continue
        }
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $register/CLK]]]
      set box [$inst getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      # The buffer and net names get a number appended.
      set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $register/CLK] -buffer_cell $cell \
        -location $location -buffer_name clock_floor -net_name clock_floor_net]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      incr added
      incr shifted
      dict set delayed $register 1
    }
    puts "clock_floor: pass $pass, $shifted registers given a delay cell, [llength $held] left early for their launches' slack"
    foreach entry $held {
      puts "clock_floor: left early: $entry"
    }
    if {!$shifted} break
  }
  puts "clock_floor: [dict size $delayed] registers delayed with $added delay cells"
  return $added
}
