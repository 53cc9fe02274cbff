source [file join [file dirname [info script]] pinout.tcl]
source [file join [file dirname [info script]] spares.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set pad [pad_instance clk]
set pad_net [[$pad findITerm p2c] getNet]

# CLOCK TRUNK
# Buffers stand at even steps on the line from the pad to the core centre, moved along it past any
# macro and its halo. The last one is the root that the tree is built below.
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set input_pin [[$trunk_master findMTerm A] getName]
set output_pin [[$trunk_master findMTerm X] getName]
set start [[$pad findITerm p2c] getBBox]
set x0 [expr {([$start xMin] + [$start xMax]) / 2}]
set y0 [expr {([$start yMin] + [$start yMax]) / 2}]
set x1 [expr {([$core xMin] + [$core xMax]) / 2}]
set y1 [expr {([$core yMin] + [$core yMax]) / 2}]
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set stations [expr {max(1, int(ceil($length / ($::env(CLOCK_TRUNK_STEP) * 1000.0))))}]

set keepouts {}
set halo [expr {round($::env(MACRO_HALO) * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc outside_keepouts {x y keepouts} {
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
      return 0
    }
  }
  return 1
}

set sinks {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm getInst] ne $pad} {
    lappend sinks $iterm
  }
}

set trunk_nets {}
set net $pad_net
for {set station 1} {$station <= $stations} {incr station} {
  set fraction [expr {double($station) / $stations}]
  while {1} {
    set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
    set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
    if {$fraction >= 1.0 || [outside_keepouts $x $y $keepouts]} break
    set fraction [expr {min(1.0, $fraction + 0.01)}]
  }
  set name [expr {$station == $stations ? "clk_root" : "clk_trunk_$station"}]
  set buffer [odb::dbInst_create $block $trunk_master ${name}_buf]
  $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $input_pin] connect $net
  lappend trunk_nets $net
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm $output_pin] connect $net
  puts [format "cts: trunk buffer %s at %.1f %.1f" [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
set root_net $net
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}

# The trunk runs on Metal4 and Metal5 at twice the width and spacing of a signal wire.
create_ndr -name clock_trunk -width {Metal4:Metal5 0.4} -spacing {Metal4:Metal5 0.42}
foreach net $trunk_nets {
  $net setSigType CLOCK
  assign_ndr -ndr clock_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers. They are taken off the root here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins taken off the root"

# CLOCK NETS
# Every net below the root through clock gates and test clock muxes gets its own tree. Clock
# inverters are left out, because the stage clones one for each register after this hook and
# renames their nets.
set clock_nets {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $clock_nets [$net getName]] >= 0} continue
  lappend clock_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {gcp|mux2|buf} $master]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "cts: [llength $clock_nets] clock nets below the root"

# SPARE GROUPS
place_spares
detailed_placement
global_connect

# TREE SETTINGS
# Only the trunk is wide. The global router drops a tree's wide rules one net at a time where it
# is congested, and starts its overflow passes over after each.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -clk_nets [join $clock_nets " "]]
