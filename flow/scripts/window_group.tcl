# GATE AND FINE-CODE FLOPS
# The fine code is timed against its head's gate pin, a +/-1.5 ns window into 10 pF. Global
# placement left these flops up to several hundred um from their pads, at unequal distances, and
# on P15 three pins ended just outside the window. Each head's gate and fine-code flops, with the
# scan-out mux or buffers between a flop and its pad, are moved to the core edge beside their own
# pads, held at their size, and locked once legal, so that every pin has the same short route.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 10000

# The cells from a net back to the flop that sets it, through at most four cells. A path that
# reaches a pad (test_mode behind the gate's output gating) is not followed, and a scan-out mux is
# followed on A0, its functional input, first.
proc window_path {net depth} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
    return {}
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    return [list $driver]
  }
  if {$depth == 0} {
    return {}
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] eq "A0"} {
      set inputs [linsert $inputs 0 $iterm]
    } else {
      lappend inputs $iterm
    }
  }
  foreach iterm $inputs {
    set path [window_path [$iterm getNet] [expr {$depth - 1}]]
    if {[llength $path]} {
      return [list $driver {*}$path]
    }
  }
  return {}
}

proc window_drivers {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin [[$iterm getInst] findITerm c2p]
    }
  }
  set cells [window_path [$pad_pin getNet] 4]
  if {![llength $cells]} {
    error "window_group: no flop found within four cells of $port"
  }
  return [list $pad_pin $cells]
}

# Buffers that repair put between a flop and its far pad are removed first: they serve no short
# route, and global_connect, which passes over cells held at their size, has not reached them yet.
set ports {}
foreach head {head0 head1} {
  lappend ports ${head}_gate {*}[lmap bit {0 1 2 3 4 5} {string cat ${head}_fine\[$bit\]}]
}
set buffers {}
foreach port $ports {
  foreach cell [lindex [window_drivers $block $port] 1] {
    if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      lappend buffers [$cell getName]
    }
  }
}
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "window_group: [llength $buffers] buffers removed between the flops and their pads"

set grouped {}
foreach port $ports {
  lassign [window_drivers $block $port] pad_pin cells
  set box [$pad_pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach cell $cells {
    set master [$cell getMaster]
    set cell_x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - [$master getWidth])}]
    set cell_y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - [$master getHeight])}]
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus PLACED
    $cell setDoNotTouch 1
    lappend grouped $cell
  }
  puts [format "window_group: %s from %s at %.1f %.1f um" $port [[lindex $cells end] getName] \
    [expr {$cell_x / 1000.0}] [expr {$cell_y / 1000.0}]]
}

detailed_placement
foreach cell $grouped {
  $cell setPlacementStatus LOCKED
}
puts "window_group: [llength $grouped] cells beside the gate and fine-code pads"
