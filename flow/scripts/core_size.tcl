source [file join [file dirname [info script]] macro_plan.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] pinout.tcl]

# The flow removes ABC's buffers after the floorplan. Removing them now keeps them out of the count.
remove_buffers

# SCAN-INSERTED CELL AREA
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
set tie_cells 0
set tie_loads 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set area [master_area [$master getName]]
  set cell_area [expr {$cell_area + $area}]
  set scan [scan_master_for $inst]
  if {$scan ne ""} {
    set scan_growth [expr {$scan_growth + [master_area $scan] - $area}]
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    incr tie_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr tie_loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
      }
    }
  }
}
# Tie fanout repair gives every tied pin its own tie cell.
set tie_growth [expr {($tie_loads - $tie_cells) * [master_area sg13g2_tielo]}]
set std_area [expr {$cell_area + $scan_growth + $tie_growth}]

# MACRO KEEP-OUTS
set trial {0.0 0.0 4000.0 4000.0}
set keepout_area 0.0
set band_west 4000.0
set band_east 0.0
foreach entry [macro_plan $trial] {
  lassign [macro_keepout {*}$entry $trial] kx0 ky0 kx1 ky1
  set keepout_area [expr {$keepout_area + ($kx1 - $kx0) * ($ky1 - $ky0)}]
  if {[lindex $entry 1] in {R90 R270}} {
    set band_west [expr {min($band_west, $kx0)}]
    set band_east [expr {max($band_east, $kx1)}]
  }
}

# The channel keep-outs are closed to placement like the halos.
foreach box [channel_keepouts [macro_plan $trial]] {
  lassign $box kx0 ky0 kx1 ky1
  set keepout_area [expr {$keepout_area + ($kx1 - $kx0) * ($ky1 - $ky0)}]
}

# CORE AND DIE
# The band-end keep-outs span the core's width less the band, beside the band's depth, so they
# grow with the core: side^2 = cells / target + keep-outs + (side - band) * depth.
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set band_depth [expr {[[[lindex [macro_plan $trial] 0 0] getMaster] getWidth] / 1000.0}]
set fixed [expr {$std_area / $target + $keepout_area - ($band_east - $band_west) * $band_depth}]
set side [expr {($band_depth + sqrt($band_depth * $band_depth + 4.0 * $fixed)) / 2.0}]
# The segment band with its halos sets the smallest core.
set side [expr {max($side, $band_east - $band_west)}]
set core_width [expr {ceil($side / 0.48) * 0.48}]
set core_height [expr {ceil($side / 3.78) * 3.78}]

# The die is the core plus its margin, the pad cells, bond pads and seal ring on each side, but
# never less than the longest pad row with room for a filler between every two pads.
set frame [expr {$::env(IO_LENGTH) + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set pads_per_side 0
dict for {side items} $::pinout {
  set pads_per_side [expr {max($pads_per_side, [llength $items])}]
}
set pad_row [expr {$pads_per_side * $::env(IO_WIDTH) + ($pads_per_side + 1) * 2.0}]
set die [expr {max(max($core_width, $core_height) + 2 * ($::env(CORE_IO_MARGIN) + $frame), $pad_row + 2 * $frame)}]
set die [expr {2.0 * ceil($die / 2.0)}]
# The outline is frozen with the RTL, so a later netlist takes the largest core inside it, even
# a little above the target utilization, and the die never grows.
if {[info exists ::env(DIE_SIDE)] && $::env(DIE_SIDE) ne ""} {
  set die $::env(DIE_SIDE)
  set core_side [expr {$die - 2 * ($::env(CORE_IO_MARGIN) + $frame)}]
  set core_width [expr {floor($core_side / 0.48) * 0.48}]
  set core_height [expr {floor($core_side / 3.78) * 3.78}]
}
set core_x [snap [expr {($die - $core_width) / 2.0}] 0.48]
set core_y [snap [expr {($die - $core_height) / 2.0}] 3.78]
set core [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) $core

foreach box [band_end_keepouts [macro_plan $core] $core] {
  lassign $box kx0 ky0 kx1 ky1
  set keepout_area [expr {$keepout_area + ($kx1 - $kx0) * ($ky1 - $ky0)}]
}
set free [expr {$core_width * $core_height - $keepout_area}]
puts [format "core_size: cells %.0f um2 (%.0f mapped, %.0f scan, %.0f ties), macro, channel and band-end keep-outs %.0f um2" \
  $std_area $cell_area $scan_growth $tie_growth $keepout_area]
puts [format "core_size: core %.2f x %.2f um, die %.0f um, start utilization %.1f%%" \
  $core_width $core_height $die [expr {100.0 * $std_area / $free}]]
