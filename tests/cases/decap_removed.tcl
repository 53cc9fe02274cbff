# Removes every decap cell from the north-east quarter of the core in a copy of the database.
# The decap check must fail on the spread.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set removed 0
foreach inst [$block getInsts] {
  if {![string match *decap* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  if {$x >= $middle_x && $y >= $middle_y} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "decap_removed: $removed decap cells removed"
write_db $::env(DAMAGED_DB)
