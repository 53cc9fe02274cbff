set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting CHECK_DB $repo/build/flow/results/ihp-sg13g2/aubisque/base/6_final.odb]
set reach 150.0                         ;# um, Manhattan
set group {nand2 1 nor2 1 inv 1 mux2 1 flop 2 tiehi 1 tielo 1}

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  if {$::failures} {
    puts "check_spares: $::failures failures"
    exit 1
  }
  puts "check_spares: all items pass"
  exit 0
}

if {![file exists $database] || [catch {read_db $database} message]} {
  report 0 "database" [expr {[file exists $database] ? "cannot read $database: $message" : "missing $database"}]
  finish
}
set block [ord::get_db_block]

proc kind {master} {
  foreach {pattern kind} {
    {^sg13g2_nand2_} nand2 {^sg13g2_nor2_} nor2 {^sg13g2_inv_} inv {^sg13g2_mux2_} mux2
    {^sg13g2_sdfrbpq?_} flop {^sg13g2_tiehi} tiehi {^sg13g2_tielo} tielo
  } {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return other
}
proc loaded {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# SPARE CELLS
# A spare drives nothing and has every data input tied. A spare flop's clock and reset may be
# on the tree and the reset net. Spares that share a tie cell, or lie within a few microns of
# each other after legalization, belong to one group.
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [kind [[[$iterm getInst] getMaster] getName]] in {tiehi tielo}} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc leader {name} {
  while {[dict get $::parent $name] ne $name} {
    set name [dict get $::parent $name]
  }
  return $name
}
proc join_groups {first second} {
  dict set ::parent [leader $first] [leader $second]
}

set parent [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set kind [kind [[$inst getMaster] getName]]
  if {$kind in {other tiehi tielo}} continue
  set spare 1
  set ties {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [loaded [$iterm getNet]]} {
      set spare 0
    }
  }
  if {!$spare} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal]} {
      set tie [tie_driver [$iterm getNet]]
      if {$tie ne ""} {
        lappend ties $tie
      } elseif {$pin ni {CLK RESET_B}} {
        set spare 0
      }
    }
  }
  if {!$spare} continue
  set name [$inst getName]
  dict set parent $name $name
  dict set members $name [list $kind [centre $inst] [box_um $inst]]
  foreach tie $ties {
    set tie_name [$tie getName]
    if {![dict exists $parent $tie_name]} {
      dict set parent $tie_name $tie_name
      dict set members $tie_name [list [kind [[$tie getMaster] getName]] [centre $tie] [box_um $tie]]
    }
    join_groups $name $tie_name
  }
}

set link 20.0                           ;# um between cell edges
set bins [dict create]
dict for {name member} $members {
  lassign [lindex $member 1] x y
  dict lappend bins [list [expr {int(floor($x / (2 * $link)))}] [expr {int(floor($y / (2 * $link)))}]] $name
}
dict for {key names} $bins {
  lassign $key column row
  set neighbours {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $bins $other]} {
        lappend neighbours {*}[dict get $bins $other]
      }
    }
  }
  foreach name $names {
    lassign [lindex [dict get $members $name] 2] x0 y0 x1 y1
    foreach other $neighbours {
      lassign [lindex [dict get $members $other] 2] u0 v0 u1 v1
      if {max($u0 - $x1, $x0 - $u1, $v0 - $y1, $y0 - $v1) <= $link} {
        join_groups $name $other
      }
    }
  }
}

# GROUPS
# A group is complete when it holds the whole set, and it sits at the mean of its cells.
set groups [dict create]
dict for {name member} $members {
  dict lappend groups [leader $name] $member
}
set sites {}
set incomplete {}
dict for {key cells} $groups {
  set have [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell kind point
    dict incr have $kind
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set missing {}
  dict for {kind needed} $group {
    if {![dict exists $have $kind] || [dict get $have $kind] < $needed} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    lappend incomplete "$key lacks [join $missing {, }]"
  } else {
    lappend sites [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
  }
}
report [expr {[llength $sites] > 0 && [llength $incomplete] == 0}] "spare groups" \
  "[llength $sites] complete, [llength $incomplete] incomplete[expr {[llength $incomplete] ? ", first [lindex $incomplete 0]" : ""}]"
if {[llength $sites] == 0} {
  report 0 "spare distance" "no complete spare group"
  finish
}

# DISTANCE
# Group sites are binned in squares of the reach, so every site within reach of a flop lies in
# the flop's square or one of its eight neighbours. Flops with none there are measured against all.
set bins [dict create]
foreach site $sites {
  lassign $site x y
  dict lappend bins [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $site
}
set flops 0
set beyond 0
set worst 0.0
set worst_flop ""
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbpq?_} [[$inst getMaster] getName]] || [dict exists $members [$inst getName]]} continue
  incr flops
  lassign [centre $inst] x y
  set column [expr {int(floor($x / $reach))}]
  set row [expr {int(floor($y / $reach))}]
  set near {}
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {[dict exists $bins $key]} {
        lappend near {*}[dict get $bins $key]
      }
    }
  }
  if {[llength $near] == 0} {
    set near $sites
  }
  set distance ""
  foreach site $near {
    set candidate [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$distance eq "" || $candidate < $distance} {
      set distance $candidate
    }
  }
  if {$distance > $reach} {
    incr beyond
  }
  if {$distance > $worst} {
    set worst $distance
    set worst_flop [$inst getName]
  }
}
report [expr {$flops > 0 && $beyond == 0}] "spare distance" [format "%d of %d flops beyond %.0f um of a complete group, worst %.1f um at %s" \
  $beyond $flops $reach $worst $worst_flop]
finish
