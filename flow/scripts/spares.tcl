# SPARE GROUP
# Each entry is {role master {pin tie ...}}. A tie cell drives at most eight pins, the kit's fanout
# limit, so the flops take a tie-low cell of their own.
set ::spare_group {
  {tie_hi  sg13g2_tiehi     {}}
  {tie_lo  sg13g2_tielo     {}}
  {tie_ff  sg13g2_tielo     {}}
  {nand    sg13g2_nand2_2   {A tie_hi B tie_hi}}
  {nor     sg13g2_nor2_2    {A tie_lo B tie_lo}}
  {inv     sg13g2_inv_2     {A tie_lo}}
  {mux     sg13g2_mux2_1    {A0 tie_lo A1 tie_lo S tie_lo}}
  {flop0   sg13g2_sdfrbp_1  {D tie_ff SCD tie_ff SCE tie_ff CLK tie_ff RESET_B tie_hi}}
  {flop1   sg13g2_sdfrbp_1  {D tie_ff SCD tie_ff SCE tie_ff CLK tie_ff RESET_B tie_hi}}
}
set ::spare_tie_pins {tie_hi L_HI tie_lo L_LO tie_ff L_LO}

proc spare_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match spare_* [$inst getName]] && [$master getType] ne "BLOCK"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups by index, each as the centre of its cells, in dbu.
proc spare_sites {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
    lassign [center $inst] x y
    dict lappend sums $index [list $x $y]
  }
  set sites {}
  dict for {index points} $sums {
    set sx 0
    set sy 0
    foreach point $points {
      incr sx [lindex $point 0]
      incr sy [lindex $point 1]
    }
    lappend sites [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
  return $sites
}

# Flops farther than reach (um) from every site, and the largest distance, as {distance flops}.
proc spare_reach {sites reach} {
  set limit [expr {round($reach * 1000)}]
  set worst 0
  set far {}
  foreach flop [spare_flops] {
    lassign [center $flop] x y
    set best -1
    foreach site $sites {
      set distance [expr {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1])}]
      if {$best < 0 || $distance < $best} {
        set best $distance
      }
    }
    set worst [expr {max($worst, $best)}]
    if {$best > $limit} {
      lappend far [list $flop $x $y]
    }
  }
  return [list [expr {$worst / 1000.0}] $far]
}

proc create_spare_group {index x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set ties [dict create]
  set offset 0
  foreach entry $::spare_group {
    lassign $entry role master_name pins
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "spare_${index}_$role"]
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [$master getWidth]}]
    if {[dict exists $::spare_tie_pins $role]} {
      set net [odb::dbNet_create $block "spare_${index}_${role}_net"]
      [$inst findITerm [dict get $::spare_tie_pins $role]] connect $net
      dict set ties $role $net
    }
    foreach {pin tie} $pins {
      [$inst findITerm $pin] connect [dict get $ties $tie]
    }
  }
}

# SPARE PLACEMENT
# Groups go on a square grid clear of the macros, their halos and the placement blockages. Any
# flop still out of reach gets a group of its own.
proc place_spares {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round($::env(SPARE_PITCH) * 1000)}]
  set halo [expr {round($::env(MACRO_HALO) * 1000)}]

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }

  set points {}
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      lappend points [list $x $y]
    }
  }
  # The channels between the segment macros hold no flops and are closed to placement, so no
  # group goes inside a placement blockage.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set sites {}
  foreach point $points {
    lassign $point x y
    set free 1
    foreach box $macros {
      lassign $box bx0 by0 bx1 by1
      if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
        set free 0
      }
    }
    if {$free} {
      lappend sites $point
    }
  }

  set index 0
  foreach site [cover_flops $sites [spare_margin_reach]] {
    create_spare_group $index {*}$site
    incr index
  }
  puts "spares: $index groups of [llength $::spare_group] cells"
}

# Legalization and repair move groups and flops by a few rows, so new groups aim that far inside
# the reach.
proc spare_margin_reach {} {
  set row [[lindex [[ord::get_db_block] getRows] 0] getBBox]
  return [expr {$::env(SPARE_REACH) - 4.0 * ([$row yMax] - [$row yMin]) / 1000.0}]
}

# Returns the sites with a new one at each flop, taken in turn, that no site reaches yet.
proc cover_flops {sites reach} {
  set limit [expr {round($reach * 1000)}]
  lassign [spare_reach $sites $reach] worst far
  while {[llength $far]} {
    lassign [lindex $far 0] flop sx sy
    lappend sites [list $sx $sy]
    set remaining {}
    foreach entry $far {
      lassign $entry flop x y
      if {abs($x - $sx) + abs($y - $sy) > $limit} {
        lappend remaining $entry
      }
    }
    set far $remaining
  }
  return $sites
}

# Adds groups for flops that legalization or repair has moved out of reach, and returns how many.
proc extend_spares {} {
  set sites [spare_sites]
  set index [llength $sites]
  set added 0
  foreach site [lrange [cover_flops $sites [spare_margin_reach]] [llength $sites] end] {
    create_spare_group $index {*}$site
    incr index
    incr added
  }
  return $added
}

# Spares must survive every later repair step.
proc protect_spares {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [string match spare_* [[$iterm getNet] getName]]} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
  }
}
