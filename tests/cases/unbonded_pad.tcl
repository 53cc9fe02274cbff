# Removes the bond pad of one generated pad, head0_fine[3], and its port's pin in a copy of the
# placed database. The floorplan check must fail on it.
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set pad [$block findInst {g_head0_fine\[3\].u_pad}]
set bond [$block findInst "IO_BOND_[$pad getName]"]
set bterm [$block findBTerm {head0_fine[3]}]
foreach bpin [$bterm getBPins] {
  odb::dbBPin_destroy $bpin
}
[$bterm getNet] setDoNotTouch 0
odb::dbInst_destroy $bond
puts "unbonded_pad: [$pad getName] without its bond pad and [$bterm getName] without a pin"
write_db $::env(DAMAGED_DB)
