# Puts three delay cells in front of the clock pin of the flop nearest the core centre in a copy
# of the database. The clock check must fail on skew.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# The victim must hang on the tree, which leaves out spare flops with a tied clock.
proc on_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv|.*gcp)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set victim ""
set nearest 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || ![on_tree $inst]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
  if {$victim eq "" || $distance < $nearest} {
    set victim $inst
    set nearest $distance
  }
}

set clock [$victim findITerm CLK]
set net [$clock getNet]
$clock disconnect
foreach stage {0 1 2} {
  set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] clock_detour_$stage]
  $delay setLocation {*}[$victim getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block clock_detour_$stage]
  [$delay findITerm X] connect $net
}
$clock connect $net
puts "clock_detour: three delay cells ahead of [$victim getName]"
write_db $::env(DAMAGED_DB)
