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

proc electrical_mend {block buffer_cell report} {
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set drivers [dict create]
  set violations 0
  foreach line $lines {
    if {![regexp {\(VIOLATED\)} $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.e+]+\s+[-0-9.e+]+\s+[-0-9.e+]+\s+\(VIOLATED\)} $line -> pin_name]} {
      error "electrical_mend: cannot read the line '$line' of $report"
    }
    incr violations
    set pin [get_pins $pin_name]
    if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} {
      error "electrical_mend: no driver on the net of $pin_name"
    }
    dict set drivers [get_full_name $driver] [get_full_name $net]
  }
  puts "electrical_mend: $violations violating lines, [dict size $drivers] drivers of core nets"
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
