# SRAM PLAN
# Segment macros are rotated so their long side runs north to south. At R0 the pins of both
# macros lie on the south edge, so R90 turns them east and R270 west, and MX turns them north.
proc macro_role {inst} {
  set name [$inst getName]
  if {![regexp {head(\d)} $name -> head]} {
    error "macro [$inst getName] belongs to no head"
  }
  set master [[$inst getMaster] getName]
  if {[string match *512x32* $master]} {
    return [list $head log]
  }
  if {![regexp {seg\D*(\d)} $name -> seg]} {
    error "segment macro $name has no segment index"
  }
  return [list $head seg$seg]
}

proc snap {value pitch {origin 0.0}} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch {origin 0.0}} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Returns {instance orientation x y} for every SRAM, for the core box {x0 y0 x1 y1} in um.
proc macro_plan {core} {
  lassign $core x0 y0 x1 y1
  set site_width 0.48
  set row_height 3.78
  set halo $::env(MACRO_HALO)
  set channel $::env(CHANNEL_WIDTH)
  set inset $::env(LOG_MACRO_INSET)
  set gap [expr {2.0 * $halo}]

  set roles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    dict set roles [macro_role $inst] $inst
  }
  foreach head {0 1} {
    foreach role {seg0 seg1 seg2 log} {
      if {![dict exists $roles [list $head $role]]} {
        error "no SRAM found for head $head $role"
      }
    }
  }
  if {[dict size $roles] != 8} {
    error "expected 8 SRAMs, found [dict size $roles]"
  }

  # Segment band: three pairs along the north edge, each pair facing its own channel.
  set seg_master [[dict get $roles {0 seg0}] getMaster]
  set band_width [expr {[$seg_master getHeight] / 1000.0}]
  set band_depth [expr {[$seg_master getWidth] / 1000.0}]
  set band [expr {6 * $band_width + 3 * $channel + 2 * $gap}]
  set band_x [expr {$x0 + ($x1 - $x0 - $band) / 2.0}]
  set band_y [snap [expr {$y1 - $band_depth}] $row_height $y0]
  set slots {
    {1 seg0 R90} {1 seg1 R270} {1 seg2 R90} {0 seg2 R270} {0 seg1 R90} {0 seg0 R270}
  }
  set plan {}
  set x $band_x
  foreach slot $slots {
    lassign $slot head role orient
    lappend plan [list [dict get $roles [list $head $role]] $orient [snap $x $site_width] $band_y]
    set x [expr {$x + $band_width + ($orient eq "R90" ? $channel : $gap)}]
  }

  # Log macros: south corners, raised so pad wires pass beneath.
  set log_master [[dict get $roles {1 log}] getMaster]
  set log_width [expr {[$log_master getWidth] / 1000.0}]
  set log_y [snap_up [expr {$y0 + $inset}] $row_height $y0]
  lappend plan [list [dict get $roles {1 log}] MX $x0 $log_y]
  lappend plan [list [dict get $roles {0 log}] MX [snap [expr {$x1 - $log_width}] $site_width] $log_y]
  return $plan
}

# Footprint of a planned macro grown by its halo and clipped to the core, in um.
proc macro_keepout {inst orient x y core} {
  lassign $core x0 y0 x1 y1
  set halo $::env(MACRO_HALO)
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / 1000.0}]
  set height [expr {[$master getHeight] / 1000.0}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    lassign [list $height $width] width height
  }
  return [list [expr {max($x0, $x - $halo)}] [expr {max($y0, $y - $halo)}] \
    [expr {min($x1, $x + $width + $halo)}] [expr {min($y1, $y + $height + $halo)}]]
}

# Channel keep-outs, as {x0 y0 x1 y1} in um for a plan. Each channel between facing segment
# macros is closed to placement except a strip of CHANNEL_PIN_STRIP beyond the halo along each
# pin edge, where the tie cells, pin diodes and SRAM clock buffers stand. Logic placed in the
# channels wired one channel to the next over the macros, where only Metal5 is free and the
# supply via stacks cut most of its tracks. With strips the result is the strips, which global
# placement keeps free of logic and the flow's scripts fill; without, the closed middles.
proc channel_keepouts {plan {strips 0}} {
  set halo $::env(MACRO_HALO)
  set strip $::env(CHANNEL_PIN_STRIP)
  set band {}
  foreach entry $plan {
    lassign $entry inst orient x y
    if {$orient in {R90 R270}} {
      lappend band $entry
    }
  }
  set band [lsort -real -index 2 $band]
  set boxes {}
  foreach west [lrange $band 0 end-1] east [lrange $band 1 end] {
    lassign $west inst orient x y
    if {$orient ne "R90"} continue
    set master [$inst getMaster]
    set x0 [expr {$x + [$master getHeight] / 1000.0 + $halo + $strip}]
    set x1 [expr {[lindex $east 2] - $halo - $strip}]
    set y1 [expr {$y + [$master getWidth] / 1000.0}]
    if {$x1 <= $x0} continue
    if {$strips} {
      lappend boxes [list [expr {$x0 - $strip}] $y $x0 $y1] [list $x1 $y [expr {$x1 + $strip}] $y1]
    } else {
      lappend boxes [list $x0 $y $x1 $y1]
    }
  }
  return $boxes
}

# Band-end keep-outs, as {x0 y0 x1 y1} in um for a plan and its core. The band is centred, so a
# strip of core lies between each outer segment macro's halo and the core edge, beside the
# macro's back. On P14 placement put logic there that the macro's read data reached across the
# macro, where Metal5 is the only horizontal layer and the supply via stacks cut most of its
# tracks, and global routing overflowed at both band ends. The strips are closed to placement.
proc band_end_keepouts {plan core} {
  lassign $core cx0 cy0 cx1 cy1
  set halo $::env(MACRO_HALO)
  set west ""
  set east ""
  set band_y ""
  foreach entry $plan {
    lassign $entry inst orient x y
    if {$orient ni {R90 R270}} continue
    set master [$inst getMaster]
    set x1 [expr {$x + [$master getHeight] / 1000.0}]
    if {$west eq "" || $x < $west} {
      set west $x
    }
    if {$east eq "" || $x1 > $east} {
      set east $x1
    }
    set band_y $y
  }
  set boxes {}
  if {$west - $halo > $cx0} {
    lappend boxes [list $cx0 $band_y [expr {$west - $halo}] $cy1]
  }
  if {$east + $halo < $cx1} {
    lappend boxes [list [expr {$east + $halo}] $band_y $cx1 $cy1]
  }
  return $boxes
}
