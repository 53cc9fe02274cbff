# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna areas, so check_antennas and the repair cannot see a long
# net that ends on an SRAM gate or starts at an SRAM driver. Every SRAM input gets a diode just
# outside its pin edge, and every gate that an SRAM output drives gets one beside it.
set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $::env(SRAM_DIODE_CELL)]
set diode_pin ""
foreach mterm [$diode_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set diode_pin [$mterm getName]
  }
}
set reach [expr {round(($::env(MACRO_HALO) + 1.0) * 1000)}]

set placements {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
      lassign [lindex [lsort -integer -index 0 $edges] 0] distance dx dy
      lappend placements [list $net $dx $dy]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} continue
        set gate [[$load getInst] getBBox]
        lappend placements [list $net [$gate xMax] [$gate yMin]]
      }
    }
  }
}

set index 0
foreach placement $placements {
  lassign $placement net x y
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm $diode_pin] connect $net
  incr index
}
puts "sram_diodes: $index diodes at SRAM pins and the gates they drive"
