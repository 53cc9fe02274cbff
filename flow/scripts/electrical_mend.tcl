# ELECTRICAL MEND
# On P20F, sign-off found 20 pins over their slew limit and 18 over their capacitance limit at the
# slow corner besides the board-facing pads: head 0's segment memory 2 inputs behind buf_1 load
# buffers (0.75 ns against 0.595 ns), two long nets behind xnor2_1 cells (2.67 ns against 2.51 ns),
# memory data outputs that drive registers beyond the memories' halos (up to 90.5 fF against
# 64 fF), and a queue count flop at 320 fF against 300 fF. The timing repair sizes for timing only,
# and the ECO runs no design repair. Here each driver of a net with a pin over its limit, on the
# sign-off parasitics, is taken two drive strengths up within its own family (as far as the family
# goes); a driver with no stronger master, a memory's output among them, gets a buffer beside it
# that takes all its loads. Pads, whose board loads sign-off holds to their tables, are left alone.
# The nets that the ECO routes again come out longer than on the base layout, so the caller judges
# against a share of each limit: the design-wide slew and capacitance limits are set to that share
# in the session, and the memories' own pin limits (macro_slew, macro_cap: their Liberty's
# max_transition on inputs and max_capacitance on outputs, which the session cannot lower) are
# judged here pin by pin. On P20I a log memory input rerouted from under its limit to 0.686 ns
# against 0.595 ns, and a buf_1 fanout net to 301.8 fF against 300 fF. The ECO routes every net at
# a memory pin again (their wires end off the grid), so a memory output whose loads stand far away
# can come out over its limit from under it: on P20J head 0's segment memory 2 A_DOUT[21], with its
# wire buffer 170 um away, reached 87.5 fF. A memory output with a load further than macro_reach
# (um) is buffered too.
# Returns the number of drivers changed.
proc stronger_masters {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family drive]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells */${family}_*] {
    set name [get_name $cell]
    if {[regexp "^${family}_(\[0-9\]+)\$" $name -> other] && $other > $drive} {
      lappend found [list $other $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 -unique $found] {lindex $entry 1}]
}

# Total capacitance of a net in pF, the larger of its range, as report_net gives it.
proc net_load {net} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.e+-]+)-([0-9.e+-]+)} $text -> low high]} {
    error "electrical_mend: no total capacitance in the report of net [get_full_name $net]"
  }
  return [expr {max($low, $high)}]
}

# Manhattan distance in um from a pin to the farthest cell on its net.
proc pin_reach {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set reach 0
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getInst] eq [$iterm getInst]} continue
    set box [[$other getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set reach [expr {max($reach, $distance)}]
  }
  return [expr {$reach / 1000.0}]
}

proc electrical_mend {block buffer_cell report share cap_unit macro_slew macro_cap macro_reach} {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set drivers [dict create]
  set violations 0
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} continue
    if {![regexp {\(VIOLATED\)} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+\(VIOLATED\)} $line -> pin_name value]} {
      error "electrical_mend: cannot read the line '$line' of $report"
    }
    if {$section eq ""} {
      error "electrical_mend: the line '$line' of $report stands in no section"
    }
    # The design-wide capacitance share binds every cell in the session, but the kit's cells carry
    # 0.3 pF per unit of drive (_1 0.3, _2 0.6, _4 1.2, _8 2.4, _16 4.8 pF in the slow Liberty):
    # a driver counts only over the share of its own limit.
    if {$section eq "capacitance" && [string first / $pin_name] >= 0
        && [regexp {^sg13g2_[a-z0-9]+_([0-9]+)$} [get_property [get_cells -of_objects [get_pins $pin_name]] ref_name] -> drive]
        && $value <= $share * $cap_unit * $drive} continue
    incr violations
    # Ports, pads and their bond pads face the board, whose loads sign-off holds to the pads' tables.
    if {[string first / $pin_name] < 0} continue
    set pin [get_pins $pin_name]
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_IOPad* $ref] || !([string match sg13g2_* $ref] || [string match RM_IHPSG13_* $ref])} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      error "electrical_mend: no driver on the net of $pin_name"
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
  }
  puts "electrical_mend: $violations violating lines, [dict size $drivers] drivers of core nets"
  # Memory pins near their own limits.
  set near 0
  set memory_pins {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend memory_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
    }
  }
  if {![llength $memory_pins]} {
    error "electrical_mend: no memory pins found"
  }
  foreach pin $memory_pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set direction [get_property $pin direction]
    if {$direction eq "input"} {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $share * $macro_slew} continue
      set what [format "%.3f ns" $slew]
    } elseif {$direction eq "output"} {
      set load [net_load $net]
      set reach [pin_reach $pin]
      if {$load <= $share * $macro_cap && $reach <= $macro_reach} continue
      set what [format "%.1f fF, farthest load %.0f um" [expr {$load * 1000.0}] $reach]
    } else {
      continue
    }
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set driver_ref [get_property [get_cells -of_objects $driver] ref_name]
    if {![string match sg13g2_* $driver_ref] && ![string match RM_IHPSG13_* $driver_ref]} continue
    if {![dict exists $drivers [get_full_name $driver]]} {
      dict set drivers [get_full_name $driver] [get_full_name $net]
      puts "electrical_mend: memory pin [get_full_name $pin] at $what, near its limit or far from its loads"
      incr near
    }
  }
  puts "electrical_mend: $near more drivers of memory pins near their limits"
  set sized 0
  set buffered 0
  dict for {driver_name net_name} $drivers {
    set driver [get_pins $driver_name]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set stronger [stronger_masters $master]
    if {[llength $stronger]} {
      set chosen [lindex $stronger [expr {min(1, [llength $stronger] - 1)}]]
      replace_cell [get_full_name $cell] $chosen
      puts "electrical_mend: $driver_name $master -> $chosen"
      incr sized
      continue
    }
    set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
    set iterm [sta::sta_to_db_pin $driver]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    insert_buffer -load_pins $loads -buffer_cell $buffer_cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name electrical_mend -net_name electrical_mend_net
    puts "electrical_mend: $driver_name ($master) buffered, [llength $loads] loads"
    incr buffered
  }
  puts "electrical_mend: $sized drivers sized up, $buffered buffered"
  return [expr {$sized + $buffered}]
}

# WEAK DRIVERS ON FAILING PATHS
# The setup repair that follows sign-off's parasitics can only size and swap pins here, and some
# cells on the failing paths have no stronger master: on P20G head 1's time base reached its target
# selection through an a22oi_1 driving 69 fF (0.79 ns) and two o21ai_1 on 40 and 22 fF (0.55 and
# 0.45 ns), 0.25 ns short in all. Each cell with no stronger master whose output has less setup
# slack than the margin, a slew over slew_bound (a stage slow from its load, not from its own
# logic) and a delay over the given bound from its latest input gets a buffer beside it that takes
# all its loads; delay cells are left as they are. Every cell output is read, not a number of paths
# per endpoint: on P20I and P20J that a22oi_1 was on none of the paths that the session read at
# head 1's selected_y, and sign-off then read it worst (-0.068 ns, -0.096 ns).
# The session has no parasitics for the new nets, so it cannot time the result: sign-off does.
# Returns the number of buffers.
proc weak_driver_mend {block buffer_cell margin bound slew_bound} {
  set drivers [dict create]
  set masters [dict create]
  set outputs [get_pins -hierarchical * -filter "direction==output"]
  if {![llength $outputs]} {
    error "weak_driver_mend: no cell outputs found"
  }
  # Pins, slews and slacks are read out before any arrival query, which may free the paths.
  set candidates {}
  foreach pin $outputs {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $slew_bound} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack >= $margin} continue
    lappend candidates [list $pin $slew $slack]
  }
  foreach entry $candidates {
    lassign $entry pin slew slack
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![dict exists $masters $master]} {
      # Delay cells (the window's and the hold repair's) are slow on purpose.
      dict set masters $master [expr {[string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]
        && ![string match sg13g2_dlygate* $master] && ![llength [stronger_masters $master]]
        && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]}]
    }
    if {![dict get $masters $master]} continue
    # The stage's delay pairs each output edge with the inputs' latest edge that causes it: the
    # opposite edge behind an inverting output (Y), the same edge behind a driving one (X). Taken as
    # the latest output edge less the latest input edge of either kind, P20M's nor3_2 on 43 fF read
    # 0.26 ns (its output falls after an input rises, late), while its input's fall raised the
    # output 0.53 ns later on sign-off's worst path.
    set latest_rise ""
    set latest_fall ""
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
      set rise [get_property $input arrival_max_rise]
      set fall [get_property $input arrival_max_fall]
      if {[string is double -strict $rise] && ($latest_rise eq "" || $rise > $latest_rise)} {
        set latest_rise $rise
      }
      if {[string is double -strict $fall] && ($latest_fall eq "" || $fall > $latest_fall)} {
        set latest_fall $fall
      }
    }
    if {$latest_rise eq "" || $latest_fall eq ""} continue
    set out_rise [get_property $pin arrival_max_rise]
    set out_fall [get_property $pin arrival_max_fall]
    if {![string is double -strict $out_rise] || ![string is double -strict $out_fall]} continue
    if {[string match */Y [get_full_name $pin]]} {
      set delay [expr {max($out_rise - $latest_fall, $out_fall - $latest_rise)}]
    } else {
      set delay [expr {max($out_rise - $latest_rise, $out_fall - $latest_fall)}]
    }
    if {$delay > $bound} {
      dict set drivers [get_full_name $pin] [format "%s %.3f ns, slew %.3f ns, slack %.3f ns" $master $delay $slew $slack]
    }
  }
  set buffered 0
  dict for {driver_name what} $drivers {
    set driver [get_pins $driver_name]
    set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction==input"]
    set iterm [sta::sta_to_db_pin $driver]
    set box [[$iterm getInst] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
    insert_buffer -load_pins $loads -buffer_cell $buffer_cell -location $location \
      -buffer_name weak_driver -net_name weak_driver_net
    puts "weak_driver_mend: $driver_name ($what) buffered, [llength $loads] loads"
    incr buffered
  }
  puts "weak_driver_mend: $buffered weak drivers with less than $margin ns of slack buffered"
  return $buffered
}
