source [file join [file dirname [info script]] macro_plan.tcl]

# SRAM PLACEMENT
set block [ord::get_db_block]
set area [$block getCoreArea]
set core [list [expr {[$area xMin] / 1000.0}] [expr {[$area yMin] / 1000.0}] \
  [expr {[$area xMax] / 1000.0}] [expr {[$area yMax] / 1000.0}]]
foreach entry [macro_plan $core] {
  lassign $entry inst orient x y
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $inst setPlacementStatus FIRM
  puts [format "macro_place: %s %s at %.2f %.2f" [$inst getName] $orient $x $y]
}

# CHANNEL MOUTHS
# Each channel's wiring leaves southwards to the datapath, so the rows just below its mouth are
# kept free of logic in global placement.
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] in {R90 R270}} {
    lappend band [list [[$inst getBBox] xMin] $inst]
  }
}
set band [lsort -integer -index 0 $band]
set halo [expr {round($::env(MACRO_HALO) * 1000)}]
set depth [expr {round($::env(CHANNEL_MOUTH_DEPTH) * 1000)}]
foreach west [lrange $band 0 end-1] east [lrange $band 1 end] {
  set west [lindex $west 1]
  set east [lindex $east 1]
  if {[$west getOrient] ne "R90"} continue
  set top [expr {[[$west getBBox] yMin] - $halo}]
  set mouth [odb::dbBlockage_create $block [[$west getBBox] xMax] [expr {$top - $depth}] [[$east getBBox] xMin] $top]
  $mouth setSoft
}

# CHANNEL KEEP-OUTS
set channel_boxes [channel_keepouts [macro_plan $core]]
foreach box $channel_boxes {
  lassign [lmap value $box {expr {round($value * 1000)}}] kx0 ky0 kx1 ky1
  odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
  puts [format "macro_place: channel keep-out %.2f %.2f %.2f %.2f" {*}$box]
}
# BAND-END KEEP-OUTS
set band_end_boxes [band_end_keepouts [macro_plan $core] $core]
foreach box $band_end_boxes {
  lassign [lmap value $box {expr {round($value * 1000)}}] kx0 ky0 kx1 ky1
  odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1
  puts [format "macro_place: band-end keep-out %.2f %.2f %.2f %.2f" {*}$box]
}
# Global placement keeps to the strips beside the pins free; legalization does not see a soft
# blockage, so the tie cells, diodes and clock buffers that the flow puts there stay.
foreach box [channel_keepouts [macro_plan $core] 1] {
  lassign [lmap value $box {expr {round($value * 1000)}}] kx0 ky0 kx1 ky1
  [odb::dbBlockage_create $block $kx0 $ky0 $kx1 $ky1] setSoft
}

# START UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set keepout_area 0.0
foreach entry [macro_plan $core] {
  lassign [macro_keepout {*}$entry $core] kx0 ky0 kx1 ky1
  set keepout_area [expr {$keepout_area + ($kx1 - $kx0) * ($ky1 - $ky0)}]
}
foreach box [concat $channel_boxes $band_end_boxes] {
  lassign $box kx0 ky0 kx1 ky1
  set keepout_area [expr {$keepout_area + ($kx1 - $kx0) * ($ky1 - $ky0)}]
}
lassign $core x0 y0 x1 y1
set free [expr {($x1 - $x0) * ($y1 - $y0) - $keepout_area}]
puts [format "macro_place: cells %.0f um2 over %.0f um2 free of macros, halos, channel and band-end keep-outs, start utilization %.1f%%" \
  $cell_area $free [expr {100.0 * $cell_area / $free}]]
