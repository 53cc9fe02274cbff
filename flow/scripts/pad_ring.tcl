source [file join [file dirname [info script]] pinout.tcl]

# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# I/O ROWS
# Bond pads and the seal ring sit outside the pad cells.
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $io_offset

# PADS
foreach {side row} {north IO_NORTH east IO_EAST south IO_SOUTH west IO_WEST} {
  set names {}
  foreach item [dict get $::pinout $side] {
    lappend names [[pad_instance $item] getName]
  }
  place_pads -row $row $names
}

# CORNERS AND FILLERS
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# BOND PADS
# place_bondpad looks its instances up by name pattern, which misses the escaped names of the
# generated pads (g_head0_fine\[0\].u_pad and the rest) without a word, so those pads got no bond
# pad and their ports no pin. The pad instances are handed over as database objects instead.
set pads {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
pad::place_bondpads [pad::find_master $::env(IO_BONDPAD_NAME)] $pads R0 [ord::microns_to_dbu 5.0] \
  [ord::microns_to_dbu [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
set unbonded 0
foreach inst $pads {
  if {[[ord::get_db_block] findInst "IO_BOND_[$inst getName]"] eq "NULL"} {
    puts "pad_ring: no bond pad for [$inst getName]"
    incr unbonded
  }
}
if {$unbonded > 0} {
  error "pad_ring: $unbonded of [llength $pads] pads have no bond pad"
}
puts "pad_ring: [llength $pads] pads, each with its bond pad"
remove_io_rows

# PORT NETS
# A port's net runs only from its pad to the bond pad, so timing repair must leave it unbuffered.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# PORT PINS
# The bond pad lies on TopMetal2, above the signal layers, so each signal port's pin goes on the
# pad's own pad pin at Metal5, which the pad joins to its bond pad through its own stack. The port
# net needs no routing: the pin lies on the pad's pin.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set pin_box {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "pad"} continue
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $metal5} continue
        set low [odb::new_Point [$box xMin] [$box yMin]]
        set high [odb::new_Point [$box xMax] [$box yMax]]
        $transform apply $low
        $transform apply $high
        set pin_box [list [expr {min([$low getX], [$high getX])}] [expr {min([$low getY], [$high getY])}] \
          [expr {max([$low getX], [$high getX])}] [expr {max([$low getY], [$high getY])}]]
      }
    }
  }
  if {$pin_box eq {}} {
    error "pad_ring: port [$bterm getName] has no pad with a Metal5 pad pin"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $metal5 {*}$pin_box
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "pad_ring: $moved port pins on Metal5 over their pads' pad pins"
