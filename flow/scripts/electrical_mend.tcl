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
# 0.45 ns), 0.25 ns short in all. Each cell on a path still short of the margin after the repair,
# with no stronger master and a stage delay over the given bound, gets a buffer beside it that
# takes all its loads; delay cells are left as they are. The session has no parasitics for the new
# nets, so it cannot time the result: sign-off does. Returns the number of buffers.
proc weak_driver_mend {block buffer_cell margin bound} {
  set drivers [dict create]
  # The paths' pins are read out before any arrival query, which may free the paths.
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    # The path lists its pins from the endpoint back.
    lappend paths [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
  }
  foreach pin_names $paths {
    set previous ""
    foreach pin_name $pin_names {
      # A port starts no stage that is judged here.
      if {[catch {get_pins $pin_name} pin] || $pin eq ""} {
        set previous ""
        continue
      }
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {[get_property $pin direction] eq "output" && $previous ne ""} {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        set delay [expr {$arrival - $previous}]
        # Delay cells (the window's and the hold repair's) are slow on purpose.
        if {$delay > $bound && [string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]
            && ![string match sg13g2_dlygate* $master]
            && ![llength [stronger_masters $master]] && ![[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
          dict set drivers [get_full_name $pin] [format "%s %.3f ns" $master $delay]
        }
      }
      set previous $arrival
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
  puts "weak_driver_mend: $buffered weak drivers on paths short of $margin ns buffered"
  return $buffered
}
