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
  puts "miso_pad_swap: FAIL $old cannot be swapped for $::env(PAD_MASTER)"
  exit 1
}
puts "miso_pad_swap: u_pad_spi_miso $old -> [[$pad getMaster] getName]"
write_db $::env(TRIAL_DB)
