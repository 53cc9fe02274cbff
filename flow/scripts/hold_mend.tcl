# HOLD MENDING
# repair_timing -hold can leave endpoints that it stops working on (RSZ-0064): P15's tree stage
# left the synchronizer first stages behind the head pins up to 1.86 ns short at the slow corner,
# with 5.9 ns of setup slack on the same pins. Each register data pin still short of hold gets one
# delay cell in front of it in each round, beside the pin, while its setup slack stays above
# HOLD_MEND_SETUP_FLOOR. Sourced by the ECO after repair; the caller reroutes the new nets.
# With a margin and start points, only paths from those points are mended, up to that margin.
proc hold_mend {block {margin 0.0} {from {}}} {
  set cell $::env(HOLD_MEND_CELL)
  set floor $::env(HOLD_MEND_SETUP_FLOOR)
  set rounds $::env(HOLD_MEND_ROUNDS)
  set mended 0
  set index 0
  set skipped {}
  set scope {}
  if {[llength $from]} {
    set scope [list -from $from]
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    # Names first: a path end is freed by the next timing update.
    set names {}
    foreach path_end [find_timing_paths {*}$scope -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      lappend names [get_full_name [$path_end pin]]
    }
    set pins {}
    foreach name [lsort -unique $names] {
      # Only register data pins: ports and clock gates are left to the checks that judge them.
      if {![regexp {/(D|SCD)$} $name]} continue
      if {[get_property [get_pins $name] slack_max] < $floor} {
        if {[lsearch -exact $skipped $name] < 0} {
          lappend skipped $name
        }
        continue
      }
      lappend pins $name
    }
    if {[llength $pins] == 0} break
    foreach name $pins {
      set pin [get_pins $name]
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set box [$inst getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      # Names stay unique across the stages and rounds that mend.
      while {[$block findInst hold_mend_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -load_pins $pin -buffer_cell $cell -location $location \
        -buffer_name "hold_mend_$index" -net_name "hold_mend_net_$index"
      incr mended
    }
    puts "hold_mend: round $round, [llength $pins] pins, $mended delay cells in all"
  }
  set left 0
  foreach path_end [find_timing_paths {*}$scope -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    incr left
  }
  puts "hold_mend: $mended delay cells, $left hold endpoints still short, [llength $skipped] left for want of setup slack"
  foreach name $skipped {
    puts "hold_mend: setup too tight to mend $name"
  }
  return $mended
}
