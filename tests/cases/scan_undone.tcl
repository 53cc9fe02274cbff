# Rebuilds every scan flop on its mission master in a copy of the floorplan database, as if the
# 52% had been taken on the netlist before scan. The utilization check must fail at the floorplan.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^sg13g2_sdfrbp} $name sg13g2_dfrbp mission]} continue
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && $pin ni {SCD SCE}} {
      dict set nets $pin [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $mission] $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr count
}
puts "scan_undone: $count flops back on their mission masters"
write_db $::env(DAMAGED_DB)
