# GATED BRANCH LIFT
# The tree builder hangs each clock gate at a leaf of the tree above it, so the gate's registers
# come after the gate's own delay and a subtree of their own: at the slow corner the registers
# behind the heads' datapath gates were clocked 0.6 to 0.8 ns after the registers without a gate.
# Each gate whose registers are late by more than the tolerance is moved up the path to the root,
# through buffers only, to the net whose driver switches that much earlier and that has room
# under the fanout limit. Buffers left without a load are removed.

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_net_loads {net} {
  return [expr {[llength [$net getITerms]] - ([clock_net_driver $net] eq "" ? 0 : 1)}]
}

proc prune_clock_buffers {net} {
  set removed 0
  while {[clock_net_loads $net] == 0} {
    set driver [clock_net_driver $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set upstream [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$upstream eq "NULL"} break
    set net $upstream
  }
  return $removed
}

# Returns the number of gates moved.
proc lift_clock_gates {root tolerance limit} {
  set block [ord::get_db_block]
  lassign [clock_sinks $root] gates sinks
  set gated [dict create]
  dict for {gate pins} $gates {
    foreach pin $pins {
      dict set gated $pin 1
    }
  }
  set free {}
  foreach pin $sinks {
    if {![dict exists $gated $pin]} {
      lappend free $pin
    }
  }
  if {![llength $free]} {
    return 0
  }
  set mean [mean_arrival $free]
  set lifted 0
  set removed 0
  dict for {gate pins} $gates {
    if {![llength $pins]} continue
    set gap [expr {[mean_arrival $pins] - $mean}]
    if {$gap <= $tolerance} continue
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set net [$clock_pin getNet]
    set want [expr {[get_property [get_pins $gate/CLK] arrival_max_rise] - $gap}]
    set best ""
    set current $net
    while {1} {
      set driver [clock_net_driver $current]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {$current ne $net && [clock_net_loads $current] < $limit} {
        set arrival [get_property [get_pins [$inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
        set error [expr {abs($arrival - $want)}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $current $arrival]
        }
      }
      if {[$current getName] eq [$root getName]} break
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
      set current [[$inst findITerm A] getNet]
      if {$current eq "NULL"} break
    }
    if {$best eq ""} {
      puts [format "gate_lift: %s late by %.3f ns, no net with room above it" $gate $gap]
      continue
    }
    lassign $best error target arrival
    $clock_pin disconnect
    $clock_pin connect $target
    incr removed [prune_clock_buffers $net]
    incr lifted
    puts [format "gate_lift: %s, %d registers late by %.3f ns, moved to %s switching at %.3f ns" \
      $gate [llength $pins] $gap [$target getName] $arrival]
  }
  puts "gate_lift: $lifted gates moved, $removed buffers removed"
  return $lifted
}

# LATE BRANCH LIFT
# The builder's register tree is not level everywhere: at the slow corner a branch over head 0's
# scheduler and estimator had one buffer more than the rest and clocked 1,400 registers 0.4 ns
# after the others. From the root down, each branch whose registers are late on average by more
# than the tolerance has its driving buffer moved up the path to the root in the same way as a
# gate, and the branches below it are left alone.

# Register clock pins below a net through buffers only, recorded for every net on the way.
proc branch_registers {net result} {
  upvar $result branches
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf* [$master getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[branch_registers $output branches]
      }
    } elseif {[$master isCore] && ![regexp {gcp|mux|inv} [$master getName]]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  dict set branches [$net getName] $pins
  return $pins
}

# Moves the given input pin up the buffer path above it to the net whose driver switches closest
# to the pin's arrival less the gap, among nets with room under the limit. Returns the net moved
# to, or an empty string.
proc lift_pin {iterm gap root limit} {
  set block [ord::get_db_block]
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set want [expr {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] - $gap}]
  set best ""
  set current $net
  while {1} {
    set driver [clock_net_driver $current]
    if {$driver eq ""} break
    set upper [$driver getInst]
    if {$current ne $net && [clock_net_loads $current] < $limit} {
      set arrival [get_property [get_pins [$upper getName]/[[$driver getMTerm] getName]] arrival_max_rise]
      set error [expr {abs($arrival - $want)}]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $current]
      }
    }
    if {[$current getName] eq [$root getName]} break
    if {![string match sg13g2_buf* [[$upper getMaster] getName]]} break
    set current [[$upper findITerm A] getNet]
    if {$current eq "NULL"} break
  }
  if {$best eq "" || [lindex $best 0] >= $gap} {
    return ""
  }
  set target [lindex $best 1]
  $iterm disconnect
  $iterm connect $target
  prune_clock_buffers $net
  return $target
}

# Returns the number of branches moved.
proc lift_late_branches {root tolerance limit} {
  set block [ord::get_db_block]
  set branches [dict create]
  set all [branch_registers $root branches]
  if {![llength $all]} {
    return 0
  }
  set mean [mean_arrival $all]
  set lifted 0
  set pending {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [$iterm getInst]
    }
  }
  while {[llength $pending]} {
    set buffer [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set output [[$buffer findITerm X] getNet]
    if {$output eq "NULL" || ![dict exists $branches [$output getName]]} continue
    set pins [dict get $branches [$output getName]]
    if {![llength $pins]} continue
    set gap [expr {[mean_arrival $pins] - $mean}]
    if {$gap > $tolerance} {
      set input [$buffer findITerm A]
      set target [lift_pin $input $gap $root $limit]
      if {$target ne ""} {
        incr lifted
        puts [format "branch_lift: %s, %d registers late by %.3f ns, moved to %s" \
          [$buffer getName] [llength $pins] $gap [$target getName]]
        continue
      }
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  puts [format "branch_lift: %d branches moved, register mean %.3f ns" $lifted $mean]
  return $lifted
}
