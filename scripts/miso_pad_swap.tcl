# A trial, not a check: writes a copy of a finished layout whose spi_miso pad is another pad of the
# kit with the same footprint and pins, so that the sign-off command's electrical check reads that
# pad's load on the 10 pF board. The copy is never routed again or released.
#   SOURCE_DB  the finished layout (6_final.odb)
#   PAD_MASTER the kit's pad to put in place of sg13g2_IOPadTriOut16mA
#   TRIAL_DB   the copy
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set pad [$block findInst u_pad_spi_miso]
if {$pad eq "NULL"} {
  puts "miso_pad_swap: FAIL no instance u_pad_spi_miso"
  exit 1
}
set master [[ord::get_db] findMaster $::env(PAD_MASTER)]
if {$master eq "NULL"} {
  puts "miso_pad_swap: FAIL no master $::env(PAD_MASTER)"
  exit 1
}
set old [[$pad getMaster] getName]
if {![$pad swapMaster $master]} {
  # A pad with other pins (a bidirectional pad has its receiver's output too): a new instance of
  # the same name in the same place, joined to the old one's nets pin by pin.
  set nets {}
  foreach iterm [$pad getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$pad getLocation]
  set orient [$pad getOrient]
  set status [$pad getPlacementStatus]
  set held {}
  dict for {name net} $nets {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  odb::dbInst_destroy $pad
  set pad [odb::dbInst_create $block $master u_pad_spi_miso]
  $pad setOrient $orient
  $pad setLocation [lindex $location 0] [lindex $location 1]
  $pad setPlacementStatus $status
  dict for {name net} $nets {
    set iterm [$pad findITerm $name]
    if {$iterm eq "NULL"} {
      puts "miso_pad_swap: FAIL $::env(PAD_MASTER) has no pin $name"
      exit 1
    }
    $iterm connect $net
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
}
puts "miso_pad_swap: u_pad_spi_miso $old -> [[$pad getMaster] getName]"
write_db $::env(TRIAL_DB)
