source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] gate_lift.tcl]

set block [ord::get_db_block]
protect_spares

# CONSTRAINTS WITH THE TREE
set ::clock_tree_built 1
read_sdc $::env(AUBISQUE_SDC)
# FINE-CODE WINDOW IN THE FLOW
# With both corners loaded, a forwarded strobe's latency mixes them, so the window's hold check
# compares fast data with a slow strobe, and hold repair pads the fine code with delay that
# sign-off, one corner at a time, then finds too late (head 1's fine code on P13, 0.46 ns late).
# The flow bounds the fine code to one core cycle from its register's clock pin, and leaves the
# window to sign-off, which times it in func mode at every corner, and to the ECO's balance. The
# bound leaves out the clock's insertion, since with it the pads' 4.9 ns into 10 pF alone miss a
# cycle, which the strobe does too. These lines exist only in the flow's databases; the
# committed SDC keeps the window.
set fine_code [get_ports {head0_fine[*] head1_fine[*]}]
set_false_path -hold -to $fine_code
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -to $fine_code
estimate_parasitics -placement

# CLOCK SINKS
# Walks the tree below the root through buffers and clock gates, but not into the test clock
# muxes, whose branches belong to the port clocks. Returns {gates sinks}: every gate with the sink
# pins below it, and every sink pin.
proc clock_sinks {root} {
  set gates [dict create]
  set sinks {}
  set pending [list [list $root ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
          set output [$candidate getNet]
        }
      }
      if {[regexp {^sg13g2_(buf|inv)} $master] && $output ne ""} {
        lappend pending [list $output $gate]
      } elseif {[regexp {gcp} $master] && $output ne ""} {
        dict set gates [$inst getName] {}
        lappend pending [list $output [$inst getName]]
      } elseif {[regexp {mux} $master]} {
        continue
      } else {
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        lappend sinks $pin
        if {$gate ne ""} {
          dict lappend gates $gate $pin
        }
      }
    }
  }
  return [list $gates $sinks]
}

# Nets below the given one, through buffers only, that lead to registers and to no clock gate or
# test clock mux, with their fanouts. Returns 1 when the given net itself is such a net.
proc register_nets {net result} {
  upvar $result nets
  set pure 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {[regexp {^sg13g2_(buf|inv)} $master] && $output ne ""} {
      if {![register_nets $output nets]} {
        set pure 0
      }
    } elseif {[regexp {gcp|mux} $master]} {
      set pure 0
    }
  }
  if {$pure} {
    dict set nets [$net getName] [expr {[llength [$net getITerms]] - 1}]
  }
  return $pure
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# CLOCK FANOUT
# The builder can drive all clusters of a small tree from its first buffer. Such a net's loads
# are split, in order along x, into groups of at most eight behind copies of its driver.
set limit 8
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [center [$iterm getInst]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $limit || $driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} continue
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 0]
      incr sy [lindex $load 1]
    }
    set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_split_$split"]
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block "clknet_split_$split"]
    $branch setSigType CLOCK
    [$buffer findITerm X] connect $branch
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    incr split
  }
}
if {$split} {
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: $split buffers added under clock nets above the fanout limit"

set root [$block findNet clk_root]
for {set pass 0} {$pass < 2} {incr pass} {
  if {![lift_late_branches $root $::env(CLOCK_BALANCE_TOLERANCE) 8]} break
  estimate_parasitics -placement
}
if {[lift_clock_gates $root $::env(CLOCK_BALANCE_TOLERANCE) 8]} {
  estimate_parasitics -placement
}

# GATED BRANCH BALANCE
# The tree builder balances each net it is given but not the branches behind the clock gates, so
# a gate with few registers is clocked about a nanosecond early. Buffers go in ahead of each such
# gate until its registers are within the tolerance of the mean at the slow corner.
set stage_delay 0.15 ;# ns, a delay buffer with its wire at the slow corner
set added 0
lassign [clock_sinks $root] gates sinks
set target [mean_arrival $sinks]
for {set pass 0} {$pass < 12} {incr pass} {
  set early 0
  dict for {gate pins} $gates {
    if {![llength $pins]} continue
    set gap [expr {$target - [mean_arrival $pins]}]
    if {$gap <= $::env(CLOCK_BALANCE_TOLERANCE)} continue
    incr early
    set count [expr {max(1, int($gap / $stage_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins $gate/CLK] \
        -buffer_name clkdelay_$added -net_name clknet_delay_$added
      incr added
    }
  }
  if {!$early} break
  detailed_placement
  estimate_parasitics -placement
  lassign [clock_sinks $root] gates sinks
}
puts [format "post_cts: %d delay buffers ahead of clock gates, register mean %.3f ns" $added $target]

source [file join [file dirname [info script]] leaf_balance.tcl]
balance_early_leaves $block $target $::env(CLOCK_LEAF_WINDOW) $::env(CLOCK_DELAY_CELL) $stage_delay clkleaf
lassign [clock_sinks $root] gates sinks
set target [mean_arrival $sinks]
puts [format "post_cts: register mean %.3f ns after the early leaves" $target]

# SRAM CLOCK PINS
# Each SRAM gets a buffer of the trunk size beside its clock pin. Its input is tried on the most
# promising nets of the register tree that have room under the fanout limit of eight, and the net
# that clocks the SRAM closest to SRAM_CLOCK_ADVANCE ahead of the register mean is kept, since the
# read path from the macro binds and its address inputs have slack to spare.
# STATUS OUTPUT FLOPS
# irq and the busy pins are bounded to one clk period from the clock edge, and their pads take
# 4.9 to 5.4 ns into 10 pF at the slow corner, so with the registers' 3 ns of insertion they
# missed by up to 0.76 ns on P14's tree. Each one's flop is clocked STATUS_CLOCK_ADVANCE ahead of
# the register mean, by the same means as the SRAMs.
proc output_flop {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm c2p] getNet]
    }
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "post_cts: no driver found for $port"
    }
    if {[$driver findITerm CLK] ne "NULL"} {
      return $driver
    }
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} {
      error "post_cts: $port is driven by [$driver getName], not by a flop through buffers"
    }
    set net [[$driver findITerm A] getNet]
  }
  error "post_cts: no flop found within eight buffers of $port"
}
set advanced_pins {}
foreach entry $::sram_clock_pins {
  lappend advanced_pins [list {*}$entry $::env(SRAM_CLOCK_ADVANCE)]
}
foreach port $::env(STATUS_OUTPUTS) {
  set flop [output_flop $block $port]
  [$flop findITerm CLK] disconnect
  lappend advanced_pins [list [$flop getName] CLK $::env(STATUS_CLOCK_ADVANCE)]
}

set sram_buffer_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set reach [expr {round(($::env(MACRO_HALO) + 1.0) * 1000)}]
# Only nets that feed registers alone are candidates, so no clock gate's branch is slowed.
set fanouts [dict create]
register_nets $root fanouts

set srams {}
set index 0
foreach entry $advanced_pins {
  lassign $entry inst_name pin advance
  set goal [expr {$target - $advance}]
  set sram [$block findInst $inst_name]
  set iterm [$sram findITerm $pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A first guess adds the buffer and a nanosecond a millimetre of wire to the arrival at the
  # net's nearest pin, and the four best guesses are then timed.
  set ranked {}
  dict for {name fanout} $fanouts {
    if {$fanout >= 8} continue
    set nearest -1
    foreach other [[$block findNet $name] getITerms] {
      if {![$other isInputSignal]} continue
      set pin_box [$other getBBox]
      set distance [expr {abs($x - ([$pin_box xMin] + [$pin_box xMax]) / 2) + abs($y - ([$pin_box yMin] + [$pin_box yMax]) / 2)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
        set nearest_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {$nearest < 0} continue
    set guess [expr {[get_property [get_pins $nearest_pin] arrival_max_rise] + 0.15 + $nearest / 1.0e6}]
    lappend ranked [list [expr {abs($guess - $goal)}] $nearest $name]
  }
  if {![llength $ranked]} {
    error "post_cts: no branch of the register tree has room for $inst_name $pin"
  }
  set ranked [lmap entry [lsort -real -index 0 $ranked] {lrange $entry 1 2}]

  set macro [$sram getBBox]
  set edges [list \
    [list [expr {$x - [$macro xMin]}] [expr {[$macro xMin] - $reach}] $y] \
    [list [expr {[$macro xMax] - $x}] [expr {[$macro xMax] + $reach}] $y] \
    [list [expr {$y - [$macro yMin]}] $x [expr {[$macro yMin] - $reach}]] \
    [list [expr {[$macro yMax] - $y}] $x [expr {[$macro yMax] + $reach}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] edge bx by
  set buffer [odb::dbInst_create $block $sram_buffer_master "clkbuf_sram_$index"]
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend srams [list $inst_name/$pin $buffer [lrange $ranked 0 3] $goal]
  incr index
}

# Every SRAM tries its next candidate in the same round, so each round costs one estimate.
set trials [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach sram $srams {
    lassign $sram pin buffer candidates
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    if {$round < [llength $candidates]} {
      $input connect [$block findNet [lindex $candidates $round 1]]
    }
  }
  estimate_parasitics -placement
  foreach sram $srams {
    lassign $sram pin buffer candidates
    if {$round < [llength $candidates]} {
      dict lappend trials $pin [list [get_property [get_pins $pin] arrival_max_rise] {*}[lindex $candidates $round]]
    }
  }
}

foreach sram $srams {
  lassign $sram pin buffer candidates goal
  set best ""
  foreach trial [dict get $trials $pin] {
    lassign $trial arrival distance name
    if {[dict get $fanouts $name] >= 8} continue
    set error [expr {abs($arrival - $goal)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $arrival $distance $name]
    }
  }
  if {$best eq ""} {
    error "post_cts: no branch of the register tree has room for $pin"
  }
  lassign $best error arrival distance name
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [$block findNet $name]
  dict incr fanouts $name
  puts [format "post_cts: %s on %s, %.1f um from its nearest pin, tried at %.3f ns for %.3f ns" \
    $pin $name [expr {$distance / 1000.0}] $arrival $goal]
}
detailed_placement
estimate_parasitics -placement

# Several SRAMs can share a net, so any that ends up early by more than the tolerance gets delay
# buffers ahead of its own clock buffer.
for {set pass 0} {$pass < 6} {incr pass} {
  set early 0
  foreach sram $srams {
    lassign $sram pin buffer candidates goal
    set gap [expr {$goal - [get_property [get_pins $pin] arrival_max_rise]}]
    if {$gap <= $::env(CLOCK_BALANCE_TOLERANCE)} continue
    incr early
    set count [expr {max(1, int($gap / $stage_delay))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name clkdelay_$added -net_name clknet_delay_$added
      incr added
    }
  }
  if {!$early} break
  detailed_placement
  estimate_parasitics -placement
}
foreach sram $srams {
  set pin [lindex $sram 0]
  puts [format "post_cts: %s clocked at %.3f ns" $pin [get_property [get_pins $pin] arrival_max_rise]]
}

# RESET TREES
source [file join [file dirname [info script]] reset_tree.tcl]
build_reset_trees
estimate_parasitics -placement

# CAPTURE CLOCKS
# No capture clock mend here: on P19 it clocked more than a thousand registers up to the tree's
# latest one and the skew came out at 1.02 ns against 0.6 ns (runs/route_p19.rst). It runs in the
# ECO only, on the routed clock tree.

# TIMING REPAIR
# The rebuffer chains that setup repair strings are removed, and sizing alone takes up what they
# held, as at placement.
source [file join [file dirname [info script]] rebuffer_chains.tcl]
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing_helper -setup
  remove_chained_rebuffers "the tree stage"
  detailed_placement
  estimate_parasitics -placement
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -verbose
  detailed_placement
  estimate_parasitics -placement
}
repair_timing_helper -hold

# Paths from the ports get a wider hold margin, since sign-off's extraction read P15's
# seg_data[0] 0.10 ns shorter than the flow did.
source [file join [file dirname [info script]] hold_mend.tcl]
hold_mend $block
hold_mend $block $::env(INPUT_HOLD_MARGIN) [all_inputs -no_clocks]
detailed_placement

# SPARE REACH
set new_groups [extend_spares]
if {$new_groups} {
  # global_connect passes over dont_touch cells, so new groups join the supplies first.
  global_connect
  protect_spares
  detailed_placement
}
puts "post_cts: $new_groups spare groups added for flops that moved out of reach"
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
