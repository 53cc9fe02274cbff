# DECAP
# Every row gap takes the same share of decap, carried from gap to gap, so the decap follows the
# free sites evenly through the rows. The share is set so that the decap area reaches
# DECAP_SHARE percent of the logic cell area.
set db [ord::get_db]
set block [ord::get_db_block]
set masters [lsort -integer -decreasing -index 0 [lmap name $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  list [$master getWidth] $master
}]]

set logic_area 0.0
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  if {![$master isFiller]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
    if {[dict exists $rows $y]} {
      dict lappend rows $y [list [$box xMin] [$box xMax]]
    }
  }
}

# The channel keep-outs between the segment macros take no cells.
# Their edges are taken out to the site grid, so that the decap next to them stays on it.
set first_row [lindex [$block getRows] 0]
set height [[$first_row getBBox] dy]
set site [[$first_row getSite] getWidth]
set origin [[$block getCoreArea] xMin]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x0 [expr {$origin + (([$box xMin] - $origin) / $site) * $site}]
  set x1 [expr {$origin + (([$box xMax] - $origin + $site - 1) / $site) * $site}]
  dict for {y spans} $rows {
    if {$y + $height > [$box yMin] && $y < [$box yMax]} {
      dict lappend rows $y [list $x0 $x1]
    }
  }
}

set gaps {}
set free_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set occupied [lsort -integer -index 0 [dict get $rows [$box yMin]]]
  set x [$box xMin]
  foreach span [concat $occupied [list [list [$box xMax] [$box xMax]]]] {
    lassign $span x0 x1
    if {$x0 >= [$box xMax]} {
      set x0 [$box xMax]
    }
    if {$x0 > $x} {
      lappend gaps [list $x $x0 [$box yMin] [$row getOrient]]
      incr free_area [expr {($x0 - $x) * [$box dy]}]
    }
    set x [expr {max($x, $x1)}]
  }
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set target [expr {$::env(DECAP_SHARE) / 100.0 * $logic_area}]
set share [expr {$target / $free_area}]
if {$share > 1.0} {
  error "decap: $target dbu2 of decap does not fit in $free_area dbu2 of free sites"
}

# A crowded stretch passes its share on for a few gaps only, so decap never piles up behind it.
set carry_limit [expr {4.0 * [lindex $masters 0 0]}]
set carry 0.0
set placed 0
set decap_area 0.0
foreach gap $gaps {
  lassign $gap x0 x1 y orient
  set carry [expr {min($carry + $share * ($x1 - $x0), $carry_limit)}]
  set x $x0
  foreach entry $masters {
    lassign $entry width master
    while {$carry >= $width && $x + $width <= $x1} {
      set inst [odb::dbInst_create $block $master "decap_$placed"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + $width}]
      set carry [expr {$carry - $width}]
      set decap_area [expr {$decap_area + $width * $row_height}]
      incr placed
    }
  }
}
global_connect
puts [format "decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of logic cells" $placed \
  [expr {$decap_area / 1.0e6}] [expr {100.0 * $decap_area / $logic_area}] [expr {$logic_area / 1.0e6}]]
