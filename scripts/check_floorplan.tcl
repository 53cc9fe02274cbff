set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set placed_db [setting PLACED_DB $repo/build/flow/placed.odb]
set floorplan_db [setting FLOORPLAN_DB $repo/build/flow/floorplan.odb]
set config_file [setting FLOW_CONFIG $repo/flow/config.mk]

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# FLOW SETTINGS
set config [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $handle
foreach name {CORE_UTILIZATION_TARGET MACRO_HALO CHANNEL_WIDTH LOG_MACRO_INSET SCAN_CHAINS SCAN_END_EXCLUDE MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $config $name]} {
    puts "FAIL flow settings: $name missing from $config_file"
    exit 2
  }
}
set halo [expr {round([dict get $config MACRO_HALO] * 1000)}]
set channel [expr {round([dict get $config CHANNEL_WIDTH] * 1000)}]

# PINOUT
# Kept for board reuse. West and east count south to north, north and south west to east.
set pinout {
  west {clk IOVDD IOVSS rst_n test_mode scan_en head0_start head0_abort VDD VSS head1_start head1_abort
        spi_cs_n spi_sclk spi_mosi spi_miso irq IOVDD IOVSS}
  north {seg_data[0] seg_data[1] seg_data[2] seg_data[3] seg_data[4] seg_data[5] seg_data[6] seg_data[7]
         VDD seg_clk seg_valid VSS seg_data[8] seg_data[9] seg_data[10] seg_data[11] seg_data[12]
         seg_data[13] seg_data[14] seg_data[15]}
  east {head0_fb_x head0_fb_y IOVSS head0_gate head0_fine[0] head0_fine[1] head0_fine[2] head0_fine[3]
        head0_fine[4] head0_fine[5] head0_busy IOVDD VDD VSS VDD VSS}
  south {VDD VSS VDD VSS IOVDD head1_busy head1_fine[5] head1_fine[4] head1_fine[3] head1_fine[2]
         head1_fine[1] head1_fine[0] head1_gate IOVSS head1_fb_y head1_fb_x}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# UTILIZATION AT FLOORPLAN
# Standard-cell area of the scan-inserted netlist over the core less macros, their halos and the
# channel keep-outs.
proc keepout_area {block halo} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    set area [expr {$area + ($x1 - $x0) / 1000.0 * ($y1 - $y0) / 1000.0}]
  }
  # Hard placement blockages close the channels between the segment macros like a halo.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [expr {$area + ([$box xMax] - [$box xMin]) / 1000.0 * ([$box yMax] - [$box yMin]) / 1000.0}]
  }
  return $area
}
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    }
  }
  return $area
}
proc scan_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set tolerance 1.0
set target [dict get $config CORE_UTILIZATION_TARGET]
if {[catch {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set fp_block [[$floorplan getChip] getBlock]
  set core [$fp_block getCoreArea]
  set free [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0 - [keepout_area $fp_block $halo]}]
  set used [expr {100.0 * [cell_area $fp_block] / $free}]
  set flops [scan_flops $fp_block]
  report [expr {abs($used - $target) <= $tolerance && $flops > 0}] "utilization at floorplan" \
    [format "%.1f%% of %.0f um2 with %d scan flops (target %s%% +/- %.1f)" $used $free $flops $target $tolerance]
} message]} {
  report 0 "utilization at floorplan" "cannot read $floorplan_db: $message"
}

# PLACED DATABASE
if {[catch {read_db $placed_db} message]} {
  puts "FAIL placed database: cannot read $placed_db: $message"
  exit 2
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set free [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0 - [keepout_area $block $halo]}]
report [expr {[$die dx] == [$die dy]}] "square die" [format "die %.1f x %.1f um, core %.1f x %.1f um, placed utilization %.1f%%" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] \
  [expr {100.0 * [cell_area $block] / $free}]]

# MACROS
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $ax1 > $bx0 && $ay0 < $by1 && $ay1 > $by0}]
}
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
# The edge of a placed macro nearest to its signal pins.
proc pin_edge {inst} {
  set box [$inst getBBox]
  set sums {west 0 east 0 south 0 north 0}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict incr sums west [expr {$x - [$box xMin]}]
    dict incr sums east [expr {[$box xMax] - $x}]
    dict incr sums south [expr {$y - [$box yMin]}]
    dict incr sums north [expr {[$box yMax] - $y}]
    incr count
  }
  set best ""
  dict for {edge sum} $sums {
    if {$best eq "" || $sum < [dict get $sums $best]} {
      set best $edge
    }
  }
  return $best
}
proc role {inst} {
  set name [$inst getName]
  regexp {head(\d)} $name -> head
  if {[string match *512x32* [[$inst getMaster] getName]]} {
    return "head$head log"
  }
  regexp {seg\D*(\d)} $name -> seg
  return "head$head seg$seg"
}

set band {}
set logs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[string match *512x64* [[$inst getMaster] getName]]} {
    lappend band [list [[$inst getBBox] xMin] $inst]
  } else {
    lappend logs $inst
  }
}
set band [lmap entry [lsort -integer -index 0 $band] {lindex $entry 1}]
set order [lmap inst $band {role $inst}]
set band_plan {{head1 seg0} {head1 seg1} {head1 seg2} {head0 seg2} {head0 seg1} {head0 seg0}}
report [expr {$order eq $band_plan}] "band order" [join $order ", "]

foreach inst $band index {0 1 2 3 4 5} {
  set orient [$inst getOrient]
  set edge [pin_edge $inst]
  set box [$inst getBBox]
  set want [expr {$index % 2 ? "R270" : "R90"}]
  set want_edge [expr {$index % 2 ? "west" : "east"}]
  set partner [lindex $band [expr {$index % 2 ? $index - 1 : $index + 1}]]
  set gap [expr {$index % 2 ? [$box xMin] - [[$partner getBBox] xMax] : [[$partner getBBox] xMin] - [$box xMax]}]
  set north_gap [expr {[$core yMax] - [$box yMax]}]
  report [expr {$orient eq $want && $edge eq $want_edge && abs($gap - $channel) <= 1000 && $north_gap < 3780}] \
    "band macro [role $inst]" [format "%s, pins %s, channel %.2f um, %.2f um below the core top" \
    $orient $edge [expr {$gap / 1000.0}] [expr {$north_gap / 1000.0}]]
}

set inset [expr {round([dict get $config LOG_MACRO_INSET] * 1000)}]
foreach inst $logs {
  set box [$inst getBBox]
  set role [role $inst]
  set edge [pin_edge $inst]
  set rise [expr {[$box yMin] - [$core yMin]}]
  if {[string match head1* $role]} {
    set end_ok [expr {[$box xMin] == [$core xMin]}]
    set end west
  } else {
    set end_ok [expr {[$core xMax] - [$box xMax] < 480}]
    set end east
  }
  report [expr {[$inst getOrient] eq "MX" && $edge eq "north" && $end_ok && $rise >= $inset && $rise < $inset + 3780}] \
    "log macro $role" [format "%s, pins %s, %s end, %.2f um above the core bottom" \
    [$inst getOrient] $edge $end [expr {$rise / 1000.0}]]
}

# KEEP-OUTS
set intruders 0
set rows_in_halo 0
foreach inst [concat $band $logs] {
  set box [$inst getBBox]
  set keepout [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
  foreach row [$block getRows] {
    if {[overlaps [box_list [$row getBBox]] $keepout]} {
      incr rows_in_halo
    }
  }
}
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isCore]} continue
  set cell_box [box_list [$cell getBBox]]
  foreach inst [concat $band $logs] {
    if {[overlaps $cell_box [box_list [$inst getBBox]]]} {
      incr intruders
    }
  }
}
set soft 0
set hard 0
set in_channels 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
    continue
  }
  incr hard
  set keepout [box_list [$blockage getBBox]]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isCore] && [overlaps [box_list [$cell getBBox]] $keepout]} {
      incr in_channels
    }
  }
}
report [expr {$rows_in_halo == 0 && $intruders == 0 && $soft >= 3 && $hard >= 3 && $in_channels == 0}] "macro keep-outs" \
  "$rows_in_halo rows inside a [dict get $config MACRO_HALO] um halo, $intruders cells over a macro, $soft soft blockages at the channel mouths and pin strips, $hard channel keep-outs with $in_channels cells in them"

# PADS
proc pad_of_port {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set sides [dict create west {} north {} east {} south {}]
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMax] <= [$core xMin]} {
    dict lappend sides west [list $cy $inst]
  } elseif {[$box xMin] >= [$core xMax]} {
    dict lappend sides east [list $cy $inst]
  } elseif {[$box yMin] >= [$core yMax]} {
    dict lappend sides north [list $cx $inst]
  } else {
    dict lappend sides south [list $cx $inst]
  }
}
dict for {side wanted} $pinout {
  set placed [lmap entry [lsort -integer -index 0 [dict get $sides $side]] {lindex $entry 1}]
  set mismatches {}
  foreach item $wanted inst $placed {
    if {$inst eq ""} {
      lappend mismatches "$item missing"
      continue
    }
    if {$item eq ""} {
      lappend mismatches "extra [$inst getName]"
      continue
    }
    if {[dict exists $supply_masters $item]} {
      if {[[$inst getMaster] getName] ne [dict get $supply_masters $item]} {
        lappend mismatches "$item at [$inst getName]"
      }
    } elseif {[pad_of_port $block $item] ne $inst} {
      lappend mismatches "$item at [$inst getName]"
    }
  }
  set touching 0
  foreach a [lrange $placed 0 end-1] b [lrange $placed 1 end] {
    set abox [$a getBBox]
    set bbox [$b getBBox]
    if {$side in {west east}} {
      set space [expr {[$bbox yMin] - [$abox yMax]}]
    } else {
      set space [expr {[$bbox xMin] - [$abox xMax]}]
    }
    if {$space < 1000} {
      incr touching
    }
  }
  report [expr {[llength $mismatches] == 0 && $touching == 0}] "pads $side" \
    "[llength $placed] pads, [expr {[llength $mismatches] ? [join $mismatches {, }] : {plan order}}], $touching abutting pairs"
}

# BOND PADS
# Every pad has its bond pad outside it, touching the pad's outer edge, and every signal port has a
# pin on Metal5, the top signal layer, which lies on its pad's pad pin.
set unbonded {}
set detached {}
set pinless {}
set pads 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  incr pads
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} {
    lappend unbonded [$inst getName]
    continue
  }
  set pbox [$inst getBBox]
  set bbox [$bond getBBox]
  set touch [expr {[$bbox xMin] <= [$pbox xMax] && [$bbox xMax] >= [$pbox xMin] && [$bbox yMin] <= [$pbox yMax] && [$bbox yMax] >= [$pbox yMin]}]
  set outside [expr {[$bbox xMax] <= [$core xMin] || [$bbox xMin] >= [$core xMax] || [$bbox yMax] <= [$core yMin] || [$bbox yMin] >= [$core yMax]}]
  if {!$touch || !$outside} {
    lappend detached [$inst getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set inside 0
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[[$pin_box getTechLayer] getName] ne "Metal5"} continue
      foreach iterm [[$bterm getNet] getITerms] {
        set owner [$iterm getInst]
        if {![string match sg13g2_IOPad* [[$owner getMaster] getName]] || [[$iterm getMTerm] getName] ne "pad"} continue
        if {[$block findInst "IO_BOND_[$owner getName]"] eq "NULL"} continue
        set transform [$owner getTransform]
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "Metal5"} continue
            set low [odb::new_Point [$box xMin] [$box yMin]]
            set high [odb::new_Point [$box xMax] [$box yMax]]
            $transform apply $low
            $transform apply $high
            if {[$pin_box xMin] >= min([$low getX], [$high getX]) && [$pin_box xMax] <= max([$low getX], [$high getX]) &&
                [$pin_box yMin] >= min([$low getY], [$high getY]) && [$pin_box yMax] <= max([$low getY], [$high getY])} {
              set inside 1
            }
          }
        }
      }
    }
  }
  if {!$inside} {
    lappend pinless [$bterm getName]
  }
}
report [expr {[llength $unbonded] == 0 && [llength $detached] == 0 && [llength $pinless] == 0 && $pads > 0}] "bond pads" \
  "$pads pads, [llength $unbonded] without a bond pad[expr {[llength $unbonded] ? " ([join [lrange $unbonded 0 3] {, }])" : ""}], [llength $detached] apart from their pad, [llength $pinless] signal ports without a pin on their bonded pad's pad pin at Metal5[expr {[llength $pinless] ? " ([join [lrange $pinless 0 3] {, }])" : ""}]"

# SCAN CHAINS
# Each chain is traced from its scan-in pad through SCD pins and lock-up latches to its last flop.
set exclude [dict get $config SCAN_END_EXCLUDE]
proc synchronizer {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}
# The port that a scan-out mux input reaches through its pad.
# The port that a scan-out mux drives, looking through repair buffers between mux and pad.
proc scan_out_port {iterm} {
  set net [[[$iterm getInst] findITerm X] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "c2p"} {
        return [[lindex [[[[$load getInst] findITerm pad] getNet] getBTerms] 0] getName]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[[$load getInst] getMaster] getName]] && [llength [$net getITerms]] == 2} {
        set next [[[$load getInst] findITerm X] getNet]
      }
    }
    set net $next
  }
  return none
}

# Scan inputs, latch inputs and scan-out mux inputs on a net, looking through repair buffers. A
# scan-out mux is a mux2 whose A1 leads to one of the four scan-out pins.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
      lappend found $iterm
    } elseif {$pin eq "A1" && [string match sg13g2_mux2* $master] && [scan_out_port $iterm] in {head0_fine[0] head0_fine[1] head1_fine[0] head1_fine[1]}} {
      lappend found $iterm
    }
  }
  return $found
}

set scan_ports {head0_fb_x head0_fine[0] head0_fb_y head0_fine[1] head1_fb_x head1_fine[0] head1_fb_y head1_fine[1]}
set visited [dict create]
set lengths {}
foreach port {head0_fb_x head0_fb_y head1_fb_x head1_fb_y} {
  set pad [pad_of_port $block $port]
  set net [[$pad findITerm p2c] getNet]
  set chain {}
  set latches 0
  set out none
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} break
    set next [lindex $loads 0]
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "A1"} {
      set out [scan_out_port $next]
      break
    }
    if {[dict exists $visited [$inst getName]]} break
    dict set visited [$inst getName] 1
    if {[[$next getMTerm] getName] eq "D"} {
      incr latches
    } else {
      lappend chain $inst
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set ends_ok [expr {[llength $chain] > 0 && ![synchronizer [lindex $chain 0] $exclude] && ![synchronizer [lindex $chain end] $exclude] && $out eq [dict get $scan_ports $port]}]
  lappend lengths [llength $chain]
  set chain_ok($port) [list $ends_ok [llength $chain] $latches [expr {[llength $chain] ? [[lindex $chain end] getName] : "none"}] $out]
}
set total [scan_flops $block]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
foreach port {head0_fb_x head0_fb_y head1_fb_x head1_fb_y} {
  lassign $chain_ok($port) ends_ok length latches last out
  report [expr {$ends_ok && $length > 0}] "scan chain from $port" "$length flops, $latches lock-up latches, ends on $last, out at $out"
}
report [expr {[llength $lengths] == [dict get $config SCAN_CHAINS] && [tcl::mathop::+ {*}$lengths] == $total && $longest - $shortest <= max(2, $total / 100)}] \
  "scan chain balance" "[join $lengths { }] of $total scan flops"

# ROUTING LAYERS
set low [dict get $config MIN_ROUTING_LAYER]
set high [dict get $config MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
report [expr {$low eq "Metal2" && $high eq "Metal5" && [$tech findLayer $low] ne "NULL" && [$tech findLayer $high] ne "NULL"}] \
  "routing layers" "signals on $low to $high"

if {$::failures} {
  puts "check_floorplan: $::failures failures"
  exit 1
}
puts "check_floorplan: all items pass"
