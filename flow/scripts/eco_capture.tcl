# TIMING ECO WITH CAPTURE CLOCKS DELAYED ON THE LAST ENDPOINTS
# The stage of eco_split_sized.tcl with one step more ahead of its setup repair. Each register
# whose data pin ends a path with less than CAPTURE_DELAY_MARGIN of setup slack gets delay cells
# (CLOCK_DELAY_CELL) in front of its own clock pin, one at a time, until the slack reaches the
# margin or CAPTURE_DELAY_STAGES cells stand there. A cell stays only if, with it in place,
#   - the register's clock arrives no later than the latest register's did at the start of the
#     stage, so neither the clock insertion nor the spread of register arrivals grows;
#   - the paths that the register launches keep SKEW_MEND_SETUP_FLOOR of setup slack;
#   - the register's data and scan inputs keep HOLD_SLACK_MARGIN of hold slack.
# A cell that breaks one of these is taken out again, and the register gets no more.
# The skew mend of eco.tcl adds cells only up to the clock skew that a failing path reports. On
# P22's fifth round the sign-off command read -0.015 ns on two of head 1's u_solver.selected_y
# registers, clocked 0.32 ns before their launch register, with 6.9 ns of setup slack on their
# own launches and 0.34 ns of hold slack at the fast corner; the skew mend of that round's session
# delayed none of them. A delay cell stands beside its register, so its new nets are short and the
# session, which has no extraction for them, reads them about as sign-off will.
proc capture_delay {block margin most cell floor hold_margin} {
  set latest [skew_mend_latest]
  puts [format "capture_delay: latest register clock arrival %.3f ns, the bound for every delayed register" $latest]
  # The path ends are read out before any other query, which may free them.
  set short {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set name [get_full_name [$path_end pin]]
    if {![regexp {^(.*)/D$} $name -> register]} continue
    lappend short [list $register [expr {[$path_end slack] * 1e9}]]
  }
  set added 0
  set delayed 0
  foreach entry $short {
    lassign $entry register slack
    set clock_pin [get_pins $register/CLK]
    if {[llength $clock_pin] != 1} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $clock_pin]]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    set inputs [get_pins -quiet [list $register/D $register/SCD]]
    set stages 0
    set reason "margin reached"
    while {1} {
      set slack [capture_delay_slack max [list -to [get_pins $register/D]]]
      if {$slack >= $margin} {
        set reason "margin reached"
        break
      }
      if {$stages >= $most} {
        set reason "most cells"
        break
      }
      # The buffer and net names get a number appended.
      set buffer [insert_buffer -load_pins $clock_pin -buffer_cell $cell -location $location \
        -buffer_name capture_delay -net_name capture_delay_net]
      [[[sta::sta_to_db_inst $buffer] findITerm X] getNet] setSigType CLOCK
      # Each bound is read with the cell in place; a cell that breaks one is taken out again.
      set arrival [get_property $clock_pin arrival_max_rise]
      set reason ""
      if {![string is double -strict $arrival] || $arrival > $latest} {
        set reason "latest arrival"
      } elseif {[capture_delay_slack max [list -from $clock_pin]] < $floor} {
        set reason "own launches"
      } elseif {[capture_delay_slack min [list -to $inputs]] < $hold_margin} {
        set reason "hold"
      }
      if {$reason ne ""} {
        set in_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/A]]]
        set out_net [get_full_name [get_nets -of_objects $clock_pin]]
        disconnect_pin $out_net $clock_pin
        connect_pin $in_net $clock_pin
        delete_instance $buffer
        delete_net $out_net
        set slack [capture_delay_slack max [list -to [get_pins $register/D]]]
        break
      }
      incr stages
      incr added
    }
    puts [format "capture_delay: %s setup %.3f ns, %d cells, now %.3f ns (%s)" $register \
      [lindex $entry 1] $stages $slack $reason]
    if {$stages} {
      incr delayed
    }
  }
  puts "capture_delay: [llength $short] registers under the margin, $delayed delayed, $added delay cells"
  return $added
}
# Worst slack of the paths that find_timing_paths selects with these options; 1e3 ns where none.
proc capture_delay_slack {delay options} {
  set worst 1e3
  foreach path_end [find_timing_paths -path_delay $delay {*}$options -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e9)}]
  }
  return $worst
}

rename repair_timing eco_capture_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    capture_delay [ord::get_db_block] $::env(CAPTURE_DELAY_MARGIN) $::env(CAPTURE_DELAY_STAGES) \
      $::env(CLOCK_DELAY_CELL) $::env(SKEW_MEND_SETUP_FLOOR) $::env(HOLD_SLACK_MARGIN)
  }
  uplevel 1 [list eco_capture_repair_timing {*}$args]
}
source [file join [file dirname [info script]] eco_split_sized.tcl]
