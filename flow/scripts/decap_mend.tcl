# DECAP MEND
# The flow's decap (decap.tcl) goes into each tile's free sites before routing, but at most
# DECAP_MAX_FILL of them, and the channel keep-outs take none. On P20 and its ECOs the tile at
# 1570, 1871 um, at the segment band's south edge beside head 0's segment memory 2, held 1,770 um2
# of wire and load buffers on the memory's long input nets and 53 um2 of free sites, and came out
# at 0.0% decap against the 5% that each tile needs. Here each tile of the given size whose logic
# cells fill at least a tenth of it and whose decap is under half the share gets decap up to the
# share, in its own free sites: those the ECO's channel room opened beside the pin strips among
# them. A cell counts in the tile that holds its centre, and new decap stands wholly inside the
# tile. Returns the decap area placed, in um2.
proc decap_mend {block tile_um share halo_um masters} {
  set tile [expr {round($tile_um * 1000)}]
  set halo [expr {round($halo_um * 1000)}]
  set core [$block getCoreArea]
  set db [ord::get_db]
  set decaps [lsort -integer -decreasing -index 0 [lmap name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "decap_mend: no master $name"
    }
    list [$master getWidth] $master
  }]]
  set first_row [lindex [$block getRows] 0]
  set site [[$first_row getSite] getWidth]
  set origin [[$first_row getBBox] xMin]

  # LOGIC AND DECAP BY TILE
  set logic [dict create]
  set decap [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    set name [$master getName]
    set is_decap [string match *decap* $name]
    if {[$master isFiller] && !$is_decap} continue
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}] \
      [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]]
    dict incr [expr {$is_decap ? "decap" : "logic"}] $key [expr {[$master getWidth] * [$master getHeight]}]
  }
  set short {}
  dict for {key area} $logic {
    if {$area < 0.1 * $tile * $tile} continue
    set have [expr {[dict exists $decap $key] ? [dict get $decap $key] : 0}]
    if {$have < 0.5 * $share / 100.0 * $area} {
      lappend short $key [expr {$share / 100.0 * $area - $have}]
      puts [format "decap_mend: tile at %.1f, %.1f um, %.0f um2 of logic, %.1f%% decap" \
        [expr {([$core xMin] + [lindex $key 0] * $tile) / 1000.0}] [expr {([$core yMin] + [lindex $key 1] * $tile) / 1000.0}] \
        [expr {$area / 1.0e6}] [expr {100.0 * $have / $area}]]
    }
  }

  # FREE SITES IN THOSE TILES
  set placed 0
  set placed_area 0
  set serial 0
  foreach {key need} $short {
    lassign $key column row
    set tx0 [expr {[$core xMin] + $column * $tile}]
    set ty0 [expr {[$core yMin] + $row * $tile}]
    set tx1 [expr {$tx0 + $tile}]
    set ty1 [expr {$ty0 + $tile}]
    # Occupied spans on each row: cells, macros with their halos, hard blockages, each taken out to
    # the site grid.
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set grow [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
      if {[$box xMax] + $grow <= $tx0 || [$box xMin] - $grow >= $tx1 || [$box yMax] + $grow <= $ty0 || [$box yMin] - $grow >= $ty1} continue
      lappend taken [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach row_object [$block getRows] {
      set row_box [$row_object getBBox]
      set y [$row_box yMin]
      if {$y < $ty0 || [$row_box yMax] > $ty1} continue
      set spans {}
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$y1 <= $y || $y0 >= [$row_box yMax]} continue
        lappend spans [list [expr {$origin + (($x0 - $origin) / $site) * $site}] \
          [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]]
      }
      set start [expr {max([$row_box xMin], $origin + (($tx0 - $origin + $site - 1) / $site) * $site)}]
      set stop [expr {min([$row_box xMax], $origin + (($tx1 - $origin) / $site) * $site)}]
      set x $start
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $stop $stop]]] {
        lassign $span x0 x1
        set x0 [expr {min($x0, $stop)}]
        foreach entry $decaps {
          lassign $entry width master
          while {$need > 0 && $x + $width <= $x0} {
            # A later round numbers on past the cells of the rounds before it.
            while {[$block findInst "eco_decap_$serial"] ne "NULL"} {
              incr serial
            }
            set inst [odb::dbInst_create $block $master "eco_decap_$serial"]
            $inst setOrient [$row_object getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set area [expr {$width * [$row_box dy]}]
            set need [expr {$need - $area}]
            incr placed_area $area
            incr placed
            set x [expr {$x + $width}]
          }
        }
        set x [expr {max($x, $x1)}]
        if {$x >= $stop || $need <= 0} break
      }
      if {$need <= 0} break
    }
    if {$need > 0} {
      puts [format "decap_mend: tile %s left %.0f um2 short" $key [expr {$need / 1.0e6}]]
    }
  }
  puts [format "decap_mend: %d decap cells, %.0f um2, in %d tiles" $placed [expr {$placed_area / 1.0e6}] [expr {[llength $short] / 2}]]
  return [expr {$placed_area / 1.0e6}]
}
