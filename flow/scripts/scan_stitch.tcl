source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] pinout.tcl]

# CLOCK ROOTS
# A flop's clock is traced back through buffers, inverters and clock gates to the pad or test
# clock mux that heads its branch, counting inversions for falling-edge flops.
proc clock_root {iterm} {
  set inverted 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list none $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^sg13g2_(inv|clkinv)} $master]} {
      set iterm [$inst findITerm A]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {gcp} $master]} {
      set iterm [$inst findITerm CLK]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# SCAN FLOPS
set db [ord::get_db]
set block [ord::get_db_block]
set exclude_ends $::env(SCAN_END_EXCLUDE)
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  lassign [clock_root [$inst findITerm CLK]] root inverted
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $root $inverted]
}
set flop_count [llength $flops]
if {$flop_count == 0} {
  error "scan_stitch: no scan flops"
}
set core_root [[pad_instance clk] getName]

# ORDER BY LOCATION
# Flops are walked in a serpentine over horizontal stripes and cut into equal chains, so each
# chain covers one band of the core.
set stripe [expr {round($::env(SCAN_STRIPE_HEIGHT) * 1000)}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set row [expr {$y / $stripe}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend keyed [list $row $along $flop]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lappend ordered [lindex $item 2]
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend chains [lrange $ordered $first $last]
}

# ORDER BY CLOCK
# Within a chain, falling-edge flops come first so a rising-edge flop never feeds one in the same
# cycle. Each rising-edge branch then follows as one group, the core clock's last, so every chain
# ends on a core clock flop as seen at its scan-out pad.
proc group_by_clock {chain core_root} {
  set groups [dict create]
  foreach flop $chain {
    lassign $flop inst x y root inverted
    dict lappend groups [list [expr {!$inverted}] [expr {$root eq $core_root}] $root] $flop
  }
  set ordered {}
  foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $groups]]] {
    lappend ordered [list $key [dict get $groups $key]]
  }
  return $ordered
}

# Moves the flop nearest the requested end that is not a synchronizer stage to that end.
proc pick_end {flops end patterns} {
  set indices {}
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lappend indices $index
  }
  if {$end eq "last"} {
    set indices [lreverse $indices]
  }
  foreach index $indices {
    set name [[lindex $flops $index 0] getName]
    set excluded 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set flop [lindex $flops $index]
      set flops [lreplace $flops $index $index]
      if {$end eq "first"} {
        return [linsert $flops 0 $flop]
      }
      return [linsert $flops end $flop]
    }
  }
  error "scan_stitch: every flop of a chain end group is a synchronizer stage"
}

# NETS
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  set box [$anchor getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# STITCHING
set scan_in {head0_fb_x head0_fb_y head1_fb_x head1_fb_y}
set scan_out {head0_fine[0] head0_fine[1] head1_fine[0] head1_fine[1]}
set scan_enable [scan_enable_net]
set mux_master [$db findMaster sg13g2_mux2_1]
set low_latch [$db findMaster sg13g2_dllrq_1]
set high_latch [$db findMaster sg13g2_dlhrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set groups [group_by_clock [lindex $chains $chain] $core_root]
  set first_group [lindex $groups 0 1]
  set groups [lreplace $groups 0 0 [list [lindex $groups 0 0] [pick_end $first_group first $exclude_ends]]]
  set last_group [lindex $groups end 1]
  set groups [lreplace $groups end end [list [lindex $groups end 0] [pick_end $last_group last $exclude_ends]]]

  set previous [[[pad_instance [lindex $scan_in $chain]] findITerm p2c] getNet]
  set previous_flop ""
  set length 0
  set domains {}
  foreach group $groups {
    lassign $group key members
    lassign $key rising core root
    lappend domains "[expr {$rising ? "rise" : "fall"}]:$root"
    if {$previous_flop ne "" && [lindex $previous_flop 3] ne $root && [lindex $previous_flop 4] != $rising} {
      # A lock-up latch, transparent while the launching clock is inactive, holds the last bit of
      # a branch for half a cycle so the next branch's skew cannot take it early.
      set source [lindex $previous_flop 0]
      set falling [lindex $previous_flop 4]
      set latch [odb::dbInst_create $block [expr {$falling ? $high_latch : $low_latch}] "scan_lockup_${chain}_$latches"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$latches"]
      set tie_net [odb::dbNet_create $block "scan_lockup_high_${chain}_$latches"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm [expr {$falling ? "GATE" : "GATE_N"}]] connect [[$source findITerm CLK] getNet]
      set previous [output_net $latch Q]
      place_beside $latch $source
      place_beside $tie $source
      incr latches
    }
    foreach flop $members {
      set inst [lindex $flop 0]
      set scd [$inst findITerm SCD]
      if {[$scd getNet] ne "NULL"} {
        $scd disconnect
      }
      $scd connect $previous
      set previous [output_net $inst Q]
      set previous_flop $flop
      incr length
    }
  }

  # SCAN-OUT MUX
  # The core's tied scan outputs fold into its fine code logic during synthesis, so a mux ahead
  # of the fine code pad puts the chain's last bit out while the qualified scan enable is high.
  # The pin keeps the RTL's value in capture cycles, in test mode at rest and in mission mode.
  set pad [[pad_instance [lindex $scan_out $chain]] findITerm c2p]
  set mission [$pad getNet]
  set mux [odb::dbInst_create $block $mux_master "scan_out_mux_$chain"]
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  [$mux findITerm A0] connect $mission
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $scan_enable
  $pad disconnect
  $pad connect $out_net
  [$mux findITerm X] connect $out_net
  place_beside $mux [lindex $previous_flop 0]

  puts "scan_stitch: chain $chain from [lindex $scan_in $chain] to [lindex $scan_out $chain], $length flops, clocks [join $domains { }]"
}
puts "scan_stitch: $flop_count flops in $chain_count chains, $latches lock-up latches"

# New latches and ties take their supplies from the global connection rules.
global_connect
