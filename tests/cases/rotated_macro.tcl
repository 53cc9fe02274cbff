# Turns the westmost segment SRAM from R90 to R270 in a copy of the placed database, so its pins
# face away from its channel. The floorplan check must fail on it.
read_db $::env(PLACED_DB)
set band {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *512x64* [[$inst getMaster] getName]]} {
    lappend band [list [[$inst getBBox] xMin] $inst]
  }
}
set victim [lindex [lsort -integer -index 0 $band] 0 1]
lassign [$victim getLocation] x y
$victim setPlacementStatus PLACED
$victim setOrient R270
$victim setLocation $x $y
$victim setPlacementStatus FIRM
puts "rotated_macro: [$victim getName] now [$victim getOrient]"
write_db $::env(DAMAGED_DB)
