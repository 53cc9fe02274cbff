# DECAP
# The core is cut into tiles of DECAP_TILE um, and each tile takes decap for DECAP_SHARE percent
# of the logic cell area in it, so that the decap lies next to the logic it serves. Inside a tile
# every row gap takes the same share of the tile's free sites, carried from gap to gap. A tile whose
# logic leaves too few free sites fills at most DECAP_MAX_FILL of them, which keeps room for the
# buffers of later repair.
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
set core_box [$block getCoreArea]
set tile [expr {round($::env(DECAP_TILE) * 1000)}]
proc tile_of {x y} {
  upvar core_box core_box tile tile
  return [list [expr {($x - [$core_box xMin]) / $tile}] [expr {($y - [$core_box yMin]) / $tile}]]
}
set logic_by_tile [dict create]
set free_by_tile [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  if {![$master isFiller]} {
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set logic_area [expr {$logic_area + $area}]
    dict incr logic_by_tile [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] $area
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
    # A gap is cut at tile edges, so each piece counts in its own tile.
    while {$x0 > $x} {
      set key [tile_of $x [$box yMin]]
      set edge [expr {[$core_box xMin] + ([lindex $key 0] + 1) * $tile}]
      set end [expr {min($x0, $edge)}]
      lappend gaps [list $x $end [$box yMin] [$row getOrient] $key]
      incr free_area [expr {($end - $x) * [$box dy]}]
      dict incr free_by_tile $key [expr {($end - $x) * [$box dy]}]
      set x $end
    }
    set x [expr {max($x, $x1)}]
  }
}

set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [$row_height dy]
set target [expr {$::env(DECAP_SHARE) / 100.0 * $logic_area}]
if {$target > $free_area} {
  error "decap: $target dbu2 of decap does not fit in $free_area dbu2 of free sites"
}
set shares [dict create]
set capped 0
dict for {key free} $free_by_tile {
  set logic [expr {[dict exists $logic_by_tile $key] ? [dict get $logic_by_tile $key] : 0}]
  set share [expr {$::env(DECAP_SHARE) / 100.0 * $logic / $free}]
  if {$share > $::env(DECAP_MAX_FILL)} {
    set share $::env(DECAP_MAX_FILL)
    incr capped
  }
  dict set shares $key $share
}

# A crowded stretch passes its share on for a few gaps only, so decap never piles up behind it.
set carry_limit [expr {4.0 * [lindex $masters 0 0]}]
set carry 0.0
set placed 0
set decap_area 0.0
set tile_now ""
foreach gap $gaps {
  lassign $gap x0 x1 y orient key
  if {$key ne $tile_now} {
    set tile_now $key
    set share [dict get $shares $key]
  }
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
puts [format "decap: %d cells, %.0f um2, %.1f%% of %.0f um2 of logic cells, %d of %d tiles of %.1f um at the fill cap" $placed \
  [expr {$decap_area / 1.0e6}] [expr {100.0 * $decap_area / $logic_area}] [expr {$logic_area / 1.0e6}] \
  $capped [dict size $shares] $::env(DECAP_TILE)]
