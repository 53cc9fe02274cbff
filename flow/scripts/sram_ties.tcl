# SRAM TIE CELLS
# Global placement keeps the channel strips beside the segment memories' pins free of logic, so
# the tie cells of the memories' constant pins (write mask, test port, delay select) come back
# here, each beside its pin just outside the halo, ahead of legalization. Legalization sees no
# soft blockage and spreads them along the strip.
set block [ord::get_db_block]
set reach [expr {round(($::env(MACRO_HALO) + 1.0) * 1000)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [$inst getOrient] ni {R90 R270}} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq "" || [llength [$net getITerms]] != 2} continue
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$inst getOrient] eq "R90"} {
      set x [expr {[$box xMax] + $reach}]
    } else {
      set x [expr {[$box xMin] - $reach - [[$tie getMaster] getWidth]}]
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr moved
  }
}
puts "sram_ties: $moved tie cells beside their segment memory pins"
