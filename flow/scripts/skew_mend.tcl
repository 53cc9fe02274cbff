# CAPTURE CLOCK MEND
# On P17's global route every failing setup path lost 0.26 to 0.59 ns (0.43 ns on average) to a
# capture register clocked earlier than its launch register: the solvers' and dividers' registers
# sat at 2.3 to 2.4 ns against launches at 2.7 ns and more. Such a register gets delay cells in
# front of its own clock pin, up to the skew it loses and no further, while the paths that it
# launches keep SKEW_MEND_SETUP_FLOOR of setup slack after the shift. Hold into it is left to the
# hold repair that follows. Between rounds the caller's refresh script legalizes and updates the
# parasitics. Returns the number of delay cells.
#
# No register is clocked later than the latest register was before the first round, so neither the
# clock insertion nor the skew between registers grows (the specification's 3.5 ns and 0.6 ns). The
# skew that a path reports carries the 5% derate on both clock paths, so it overstates what a
# capture register loses: unbounded, two rounds on P19's tree clocked registers up to 3.65 ns,
# 0.45 ns after the latest of P17's tree, and spread the registers over 1.1 ns.
proc skew_mend_latest {} {
  # OpenSTA crashes on an arrival query before a full timing update. Registers on other clocks
  # (the segment port's, the SPI clock's) carry those clocks' edges in their arrivals.
  sta::worst_slack -max
  set latest 0.0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lmap clock [get_property $pin clocks] {get_full_name $clock}] ne "clk"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}
proc skew_mend {block rounds refresh} {
  set cell $::env(CLOCK_DELAY_CELL)
  set stage_delay $::env(SKEW_MEND_STAGE_DELAY)
  set floor $::env(SKEW_MEND_SETUP_FLOOR)
  set most $::env(SKEW_MEND_MAX_STAGES)
  set added 0
  set latest [skew_mend_latest]
  puts [format "skew_mend: latest register clock arrival %.3f ns, the bound for every delayed register" $latest]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Capture register, its clock pin and the stages to add, for each failing register data pin.
    set plans [dict create]
    # The paths are read out before any arrival query, which may free them.
    set failing {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                        -slack_max 0.0] {
      set name [get_full_name [$path_end pin]]
      if {![regexp {^(.*)/(D|SCD)$} $name -> register]} continue
      lappend failing [list $register [expr {[$path_end slack] * 1e9}] [expr {[$path_end clk_skew] * 1e9}]]
    }
    foreach entry $failing {
      lassign $entry register slack skew
      if {[dict exists $plans $register]} continue
      set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
      if {![string is double -strict $arrival]} continue
      set room [expr {$latest - $arrival}]
      set stages [expr {min($most, int(floor($skew / $stage_delay)), int(ceil(-$slack / $stage_delay)),
                            int(floor($room / $stage_delay)))}]
      if {$stages < 1} continue
      dict set plans $register $stages
    }
    set mended 0
    dict for {register stages} $plans {
      # The register's own launches must keep their floor once it is clocked later.
      set launches [find_timing_paths -path_delay max -from [get_pins $register/CLK] -group_path_count 1]
      if {[llength $launches]} {
        set launch_slack [expr {[[lindex $launches 0] slack] * 1e9}]
        set stages [expr {min($stages, int(floor(($launch_slack - $floor) / $stage_delay)))}]
      }
      if {$stages < 1} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $register/CLK]]]
      set box [$inst getBBox]
      set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
      for {set i 0} {$i < $stages} {incr i} {
        # The buffer and net names get a number appended.
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [get_pins $register/CLK] -buffer_cell $cell \
          -location $location -buffer_name skew_mend -net_name skew_mend_net]]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        incr added
      }
      incr mended
    }
    puts "skew_mend: round $round, [dict size $plans] failing registers clocked early, $mended delayed, $added delay cells in all"
    if {!$mended || $round == $rounds} break
    uplevel #0 $refresh
  }
  return $added
}
