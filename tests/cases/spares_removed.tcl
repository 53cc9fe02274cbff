# Removes every cell that drives nothing within 300 um of the core centre in a copy of the
# database, which takes out the spare groups there. The spare check must fail on distance.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set radius 300000

set removed 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) > $radius || abs($y - $middle_y) > $radius} continue
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set loaded 1
      }
    }
    if {[llength [$net getBTerms]]} {
      set loaded 1
    }
  }
  if {$outputs && !$loaded} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "spares_removed: $removed cells removed"
write_db $::env(DAMAGED_DB)
