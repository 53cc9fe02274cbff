# TIMING ECO WITHOUT PIN SWAPS, WITH SLOW LAUNCH OUTPUTS SPLIT
# The ECO stage of eco.tcl with two changes to its setup repair, for the last round.
#
# No pin swaps. A swap reconnects the net's pins, and OpenSTA then drops the net's SPEF
# annotation, so the session times that net with no wire at all. In a session on P22's second
# round with the sign-off command's SPEF, reconnecting one load of head 1's horizon compare net
# _076623_ took its wire capacitance from 5.4 fF to 0 and its stage 0.09 ns faster; resizing a cell
# on it kept the annotation. P22's second and third rounds swapped 32 and 27 pins on head 1's worst
# paths; their sessions read +0.125 and +0.097 ns, and the sign-off command's extraction of them
# -0.230 and -0.216 ns.
#
# Slow launch outputs split. On the third round every failing path started at head 1's
# u_scheduler.second_launch[9], an sg13g2_sdfrbpq_2 (the kit's strongest scan flop) whose output
# took 0.85 ns into 214 fF: three compare gates 238 um away, its scan successor's SCD 280 um away
# and its enable mux beside it. The repair could not buffer it (RSZ-0075). Before the setup repair,
# each register that launches a failing path with an output stage slower than LAUNCH_SPLIT_DELAY
# gets its loads further than LAUNCH_SPLIT_REACH behind buffers beside it: its data loads behind an
# LAUNCH_SPLIT_BUFFER and its scan loads (SCD pins, which only shift paths use) behind an
# LAUNCH_SPLIT_SCAN_BUFFER. A new net has no extraction in this session, so each buffer's output
# net, and the register's own net, is given LAUNCH_SPLIT_CAP_PER_UM of wire for the distance to
# its farthest load (the flop's net above held 0.37 fF a um of that distance on the sign-off
# extraction).
proc launch_split {block min_delay reach buffer scan_buffer cap_per_um} {
  set registers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
    if {![regexp {^(.*)/(CLK|Q)$} [get_full_name [get_property $path_end startpoint]] -> register]} continue
    dict set registers $register 1
  }
  set split 0
  foreach register [dict keys $registers] {
    set clock_pin [get_pins $register/CLK]
    set out_pin [get_pins $register/Q]
    if {[llength $clock_pin] != 1 || [llength $out_pin] != 1} continue
    set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $clock_pin arrival_max_rise]}]
    if {$delay <= $min_delay} continue
    set iterm [sta::sta_to_db_pin $out_pin]
    set box [[$iterm getInst] getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set far_data {}
    set far_scan {}
    set reach_data 0.0
    set reach_scan 0.0
    set reach_near 1.0
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set load_box [[$load getInst] getBBox]
      set lx [expr {([$load_box xMin] + [$load_box xMax]) / 2000.0}]
      set ly [expr {([$load_box yMin] + [$load_box yMax]) / 2000.0}]
      set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
      if {$distance <= $reach} {
        set reach_near [expr {max($reach_near, $distance)}]
        continue
      }
      set pin [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend far_scan $pin
        set reach_scan [expr {max($reach_scan, $distance)}]
      } else {
        lappend far_data $pin
        set reach_data [expr {max($reach_data, $distance)}]
      }
    }
    foreach {loads cell length} [list $far_data $buffer $reach_data $far_scan $scan_buffer $reach_scan] {
      if {![llength $loads]} continue
      set new [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $cx $cy] \
        -buffer_name launch_split -net_name launch_split_net]]
      set_load [expr {$cap_per_um * $length * 1e-3}] [get_nets [[[$new findITerm X] getNet] getName]]
      puts [format "launch_split: %s/Q (%.3f ns) %d loads up to %.0f um behind %s" $register $delay \
        [llength $loads] $length $cell]
      incr split
    }
    if {![llength $far_data] && ![llength $far_scan]} continue
    # The register's own net keeps its old extraction after the split, with the wire to the loads
    # that it no longer drives (0.198 pF in a session on the third round). Reconnecting one of its
    # loads drops that annotation, as a pin swap does, and the net gets the wire of its farthest
    # remaining load instead.
    set out_net [get_nets -of_objects $out_pin]
    set out_net_name [get_full_name $out_net]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
      disconnect_pin $out_net_name [get_pins $name]
      connect_pin $out_net_name [get_pins $name]
      break
    }
    set_load [expr {$cap_per_um * $reach_near * 1e-3}] $out_net
  }
  puts "launch_split: $split buffers"
  return $split
}

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    launch_split [ord::get_db_block] $::env(LAUNCH_SPLIT_DELAY) $::env(LAUNCH_SPLIT_REACH) \
      $::env(LAUNCH_SPLIT_BUFFER) $::env(LAUNCH_SPLIT_SCAN_BUFFER) $::env(LAUNCH_SPLIT_CAP_PER_UM)
    lappend args -skip_pin_swap
  }
  uplevel 1 [list eco_repair_timing {*}$args]
}
source [file join [file dirname [info script]] eco.tcl]
