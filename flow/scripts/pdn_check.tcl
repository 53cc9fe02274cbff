# SUPPLY CONNECTIVITY
# Every standard cell, pad and SRAM supply pin must reach the pads through the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/2_4_pdn_$net.rpt
  puts "pdn_check: $net connected"
}

# SRAM SUPPLY PINS
# check_power_grid passes a pin that touches the grid anywhere, so each Metal4 pin segment of every
# SRAM is checked for its own via to the straps above.
set block [ord::get_db_block]
foreach net {VDD VSS} {
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set bottom [[[$box getTechVia] getBottomLayer] getName]
      } else {
        set bottom [[$via getBottomLayer] getName]
      }
      if {$bottom eq "Metal4"} {
        lappend vias($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# A master rectangle in placed coordinates, for the orientations this floorplan uses.
proc placed_rect {inst x0 y0 x1 y1} {
  set box [$inst getBBox]
  set xl [$box xMin]
  set yl [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$xl + $x0}] [expr {$yl + $y0}] [expr {$xl + $x1}] [expr {$yl + $y1}]] }
    MX { return [list [expr {$xl + $x0}] [expr {$yl + $height - $y1}] [expr {$xl + $x1}] [expr {$yl + $height - $y0}]] }
    R90 { return [list [expr {$xl + $height - $y1}] [expr {$yl + $x0}] [expr {$xl + $height - $y0}] [expr {$yl + $x1}]] }
    R270 { return [list [expr {$xl + $y0}] [expr {$yl + $width - $x1}] [expr {$xl + $y1}] [expr {$yl + $width - $x0}]] }
  }
  error "placed_rect: orientation [$inst getOrient] of [$inst getName] not handled"
}

set missing 0
set segments 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      error "pdn_check: [$inst getName] [$mterm getName] is on no supply net"
    }
    set net [$net getName]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[[$geometry getTechLayer] getName] ne "Metal4"} continue
        set rect [placed_rect $inst [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]]
        incr segments
        set found 0
        foreach via $vias($net) {
          lassign $via vx0 vy0 vx1 vy1
          lassign $rect px0 py0 px1 py1
          if {$vx0 < $px1 && $vx1 > $px0 && $vy0 < $py1 && $vy1 > $py0} {
            set found 1
            break
          }
        }
        if {!$found} {
          incr missing
          puts "pdn_check: [$inst getName] [$mterm getName] segment at $rect has no via"
        }
      }
    }
  }
}
puts "pdn_check: $segments SRAM supply pin segments, $missing without a via"
if {$missing} {
  error "pdn_check: SRAM supply pins left unconnected"
}
