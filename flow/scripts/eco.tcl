# TIMING ECO ON THE ROUTED DATABASE
# Reads the routed database, annotates it with the sign-off command's own extraction of the base
# layout (one SPEF a corner), repairs setup, recovery and hold on those
# parasitics, and reroutes only the nets whose pins changed or moved. Unchanged cells stay where
# they are. The router's extraction reads about 0.4 ns better than sign-off's on the worst paths
# (P15), so repair on it stopped short of what sign-off needs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(AUBISQUE_SDC)
# With both corners loaded in one session, the forwarded strobes get mixed latencies (slow data
# against a fast strobe), so repair would chase window misses that single-corner timing does not
# have. The fine-code window is left out of this session's repair only; sign-off times it.
set_false_path -to [get_ports {head0_fine[*] head1_fine[*]}]

# PARASITICS
# Before repair: the sign-off command's SPEF of each corner, from its parasitics check on the base
# layout (ECO_PARASITICS). After repair, the router's extraction, for the stage's own figures.
foreach {corner file} [list slow $::env(ECO_SPEF_SLOW) fast $::env(ECO_SPEF_FAST)] {
  if {![file readable $file]} {
    error "eco: no sign-off SPEF for the $corner corner at $file"
  }
}
proc extract {tag} {
  if {$tag eq "before"} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_eco_$tag.spef
  write_spef $spef
  read_spef $spef
}
proc figures {tag} {
  puts [format "eco: %s slow setup WNS %.3f ns TNS %.1f ns, fast hold WNS %.3f ns" $tag \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min]]
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_eco_${tag}_electrical.rpt
  set slews 0
  set handle [open $::env(REPORTS_DIR)/5_eco_${tag}_electrical.rpt]
  foreach line [split [read $handle] \n] {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr slews
    }
  }
  close $handle
  puts "eco: $tag $slews slew and capacitance violators"
}
extract before
figures before

# SNAPSHOT
# Fill cells go first, so the detailed placer may use their sites. Decap stays where it is:
# remove_fillers takes decap too, and took every decap cell off P17's ECO (0.0% at its finish).
set fill_masters $::env(FILL_CELLS)
set removed_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill cells removed"
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set before_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [pin_list $net]
}

# FINE-CODE WINDOW
# Balanced by delay cells that a session with the slow corner alone chooses (window_balance.tcl),
# since this session's two corners give the strobes mixed latencies. The cells go ahead of the cell
# that drives the pad, beside it, so the long net to the pad keeps its wires; where a flop drives
# the pad, in front of the pad at the core edge.
global_route -start_incremental
write_db $::env(RESULTS_DIR)/5_eco_balance.odb
set balance_log $::env(LOG_DIR)/5_eco_balance.log
exec env BALANCE_DB=$::env(RESULTS_DIR)/5_eco_balance.odb BALANCE_SPEF=$::env(ECO_SPEF_SLOW) \
  BALANCE_SDC=$::env(AUBISQUE_SDC) openroad -exit -no_init -no_splash -threads 1 \
  [file join [file dirname [info script]] window_balance.tcl] > $balance_log 2>@1
set core [$block getCoreArea]
set inset [expr {round(5.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set window_cells 0
set window_sized 0
set balanced 0
set handle [open $balance_log]
set balance_lines [split [read $handle] \n]
close $handle
foreach line $balance_lines {
  if {[regexp {^window_size: (\S+) (\S+)$} $line -> inst master]} {
    replace_cell $inst $master
    incr window_sized
  }
}
puts "eco: $window_sized window drivers sized up"
foreach line $balance_lines {
  if {![regexp {^window_balance: (\S+) (\S+) (\S+) (\S+) -> (\S+) (\S+) ?(.*)$} $line -> port input setup hold new_setup new_hold chosen]} continue
  incr balanced
  puts "eco: window of $port, setup $setup hold $hold ns, with [llength $chosen] delay cells ahead of $input $new_setup and $new_hold ns"
  if {![regexp {^(.*)/([^/]+)$} $input -> driver_name term_name]} {
    error "eco: no instance in the window input $input"
  }
  set driver [$block findInst $driver_name]
  if {$driver eq "NULL"} {
    error "eco: window input $input names no instance of this database"
  }
  # Beside the pad driver; where the input is the pad's own, at the core edge nearest the pad.
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
    set x [expr {max([$core xMin] + $inset, min($x, [$core xMax] - $inset))}]
    set y [expr {max([$core yMin] + $inset, min($y, [$core yMax] - $inset))}]
  }
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  foreach cell $chosen {
    insert_buffer -load_pins [get_pins $input] -buffer_cell $cell -location $location \
      -buffer_name "window_delay_$window_cells" -net_name "window_delay_net_$window_cells"
    incr window_cells
  }
}
if {$balanced != 12} {
  error "eco: window_balance.tcl reported $balanced of 12 fine-code pins (see $balance_log)"
}
puts "eco: $window_cells window delay cells"

# REPAIR
# Drivers of nets over their slew or capacitance limits first (electrical_mend.tcl), then setup by
# resizing and pin swaps on the sign-off parasitics, then a buffer after each slow cell with no
# stronger master on the paths still short (electrical_mend.tcl), then hold. No design repair: new nets
# have no parasitics in this session, so its buffers are sized for no wire. On P15 it put a buf_1
# on a fanout net that then carried 394 fF (1.8 ns), and the ECO came out at -1.883 ns against
# -1.078 ns before it.
# The nets that the ECO routes again come out longer than the base layout's: on P20H one xnor2_1
# net under its slew limit on P20's extraction reached 2.76 ns against 2.51 ns. The mend therefore
# judges slew and capacitance against ELECTRICAL_MEND_SHARE of their limits, in this session only.
source [file join [file dirname [info script]] electrical_mend.tcl]
proc eco_electrical_mend {block tag} {
  set mend_share $::env(ELECTRICAL_MEND_SHARE)
  set_max_transition [expr {$mend_share * $::env(ELECTRICAL_MEND_SLEW_LIMIT)}] [current_design]
  # The design-wide capacitance limit is the smallest cell's (0.3 pF), at the share;
  # electrical_mend judges larger cells against the share of their own.
  set_max_capacitance [expr {$mend_share * $::env(ELECTRICAL_MEND_CAP_LIMIT)}] [current_design]
  electrical_mend $block $::env(ELECTRICAL_MEND_BUFFER) $::env(REPORTS_DIR)/5_eco_electrical_mend_$tag.rpt \
    $mend_share $::env(ELECTRICAL_MEND_CAP_LIMIT) $::env(ELECTRICAL_MEND_MACRO_SLEW) \
    $::env(ELECTRICAL_MEND_MACRO_CAP) $::env(ELECTRICAL_MEND_MACRO_REACH)
  set_max_transition $::env(ELECTRICAL_MEND_SLEW_LIMIT) [current_design]
  # The constraints set no design-wide capacitance limit; this one lies above every cell's own.
  set_max_capacitance 100.0 [current_design]
}
eco_electrical_mend $block before_repair
source [file join [file dirname [info script]] skew_mend.tcl]
skew_mend $block 1 {}
source [file join [file dirname [info script]] clock_floor.tcl]
clock_floor $block $::env(CLOCK_FLOOR_WINDOW)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
weak_driver_mend $block $::env(ELECTRICAL_MEND_BUFFER) $::env(WEAK_DRIVER_SLACK) $::env(WEAK_DRIVER_DELAY) \
  $::env(WEAK_DRIVER_SLEW)
# The setup repair sizes wire buffers on memory outputs too: on P20N2 it took two of head 0's
# segment memory 2 data-output buffers from buf_8 to buf_16 and moved them 17 um, and A_DOUT[21]
# and A_DOUT[23] came to 71.5 and 69.8 fF against 64 fF. The mend therefore runs again on what
# the repair left.
eco_electrical_mend $block after_repair
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
source [file join [file dirname [info script]] hold_mend.tcl]
hold_mend $block

# CHANNEL ROOM
# The pin strips beside the segment memories are full (tie cells, pin diodes, clock buffers, wire
# buffers). On P20I the repair sized 30 wire buffers there, and legalization moved them 130 to
# 330 um, with the buffers that the electrical mend put on memory data outputs: head 0's segment
# memory 2 A_DOUT[37] came to 110.2 fF against 64 fF. Each channel keep-out gives up
# ECO_CHANNEL_ROOM um along both its pin strips in this stage, so that such cells land beside the
# pins; the middle of each channel stays closed. At 10 um (P20K) a buf_16 did not fit, and two
# wire buffers sized to it moved 260 to 270 um. A channel keep-out is the hard blockage with a
# soft pin strip along each side.
proc channel_room {block room_um} {
  set room [expr {round($room_um * 1000)}]
  set soft {}
  set hard {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set entry [list $blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$blockage isSoft]} {
      lappend soft $entry
    } else {
      lappend hard $entry
    }
  }
  set opened 0
  foreach entry $hard {
    lassign $entry blockage x0 y0 x1 y1
    # A second round finds the keep-out already opened by the first: its strips lie the room away.
    set sides 0
    set open_sides 0
    foreach strip $soft {
      lassign $strip - sx0 sy0 sx1 sy1
      if {$sy0 != $y0 || $sy1 != $y1} continue
      if {$sx1 == $x0 || $sx0 == $x1} {
        incr sides
      } elseif {$sx1 == $x0 - $room || $sx0 == $x1 + $room} {
        incr open_sides
      }
    }
    if {$open_sides == 2} {
      puts [format "eco: channel keep-out %.2f to %.2f um already open" [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}]]
      incr opened
      continue
    }
    if {$sides != 2} continue
    odb::dbBlockage_destroy $blockage
    odb::dbBlockage_create $block [expr {$x0 + $room}] $y0 [expr {$x1 - $room}] $y1
    puts [format "eco: channel keep-out %.2f to %.2f um now %.2f to %.2f um" \
      [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {($x0 + $room) / 1000.0}] [expr {($x1 - $room) / 1000.0}]]
    incr opened
  }
  if {$opened == 0} {
    error "eco: no channel keep-out found"
  }
  return $opened
}
channel_room $block $::env(ECO_CHANNEL_ROOM)

# LEGALIZATION
# Cells that kept their master and place are locked, so that only new and resized cells move.
proc lock_unchanged {block before_cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
set locked [lock_unchanged $block $before_cells]
detailed_placement
# A resized cell that legalization moved further than ECO_MAX_DISPLACEMENT gets its old master and
# place back, locked, and the new cells legalize again around it: its nets would otherwise come
# out far longer than the repair read them (P20I: wire buffers moved 130 to 330 um). At 40 um, on
# P20J, a buf_16 moved 52 um went back to buf_4 on 322 fF, and head 0's segment memory 2 read path
# failed by 0.225 ns.
set reverted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name]} continue
  lassign [dict get $before_cells $name] master x y orient
  if {$master eq [[$inst getMaster] getName]} continue
  lassign [$inst getLocation] now_x now_y
  set moved [expr {(abs($now_x - $x) + abs($now_y - $y)) / 1000.0}]
  if {$moved <= $::env(ECO_MAX_DISPLACEMENT)} continue
  puts [format "eco: %s (%s -> %s) moved %.1f um, back to %s" $name $master [[$inst getMaster] getName] $moved $master]
  replace_cell $name $master
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend reverted $inst
}
puts "eco: [llength $reverted] resized cells back to their old master and place"
if {[llength $reverted]} {
  detailed_placement
}
foreach inst [concat $locked $reverted] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# DECAP
source [file join [file dirname [info script]] decap_mend.tcl]
decap_mend $block $::env(DECAP_TILE) $::env(DECAP_SHARE) $::env(MACRO_HALO) $::env(DECAP_CELLS)
check_placement -verbose

# CHANGED NETS
# A net whose pins changed, or one of whose cells moved or changed master, loses its wires and is
# routed again.
set changed_cells 0
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $before_cells $name] || [dict get $before_cells $name] ne $now} {
    dict set moved $name 1
    incr changed_cells
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [pin_list $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$dirty} {
    incr rerouted
  }
}
puts "eco: $changed_cells cells new, resized or moved, $rerouted nets to route again"

# WIRES THE ROUTER CANNOT READ BACK
# A path that ends in an extended point (at an off-grid SRAM or pad pin) is read back by the
# detailed router as a non-orthogonal segment, which stops it (DRT-1010: 67 errors on 62 untouched
# nets of P15). Every net whose wire holds such a point loses its wire too and is routed again.
set decoder [odb::dbWireDecoder]
set extended 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT_EXT} {
      odb::dbWire_destroy $wire
      incr extended
      break
    }
  }
}
puts "eco: $extended nets with extended points to route again"
global_route -end_incremental

# DETAILED ROUTING
set additional_args ""
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1] $additional_args]
detailed_route {*}$route_args
# Rerouted nets can break antenna rules again.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  error "eco: antenna violations remain after three rounds"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written before the extraction for the stage's own figures: the extraction
# orders the wires again and drops the router's min-area patches, which left P17's first two ECOs
# with 25,045 Metal2 min-area faults in the sign-off routing check (and no RECT in any wire).
write_db $::env(RESULTS_DIR)/5_route.odb
extract after
figures after
# The stage's constraints go on unchanged, without this session's false path.
file copy -force $::env(RESULTS_DIR)/5_eco_in.sdc $::env(RESULTS_DIR)/5_route.sdc
