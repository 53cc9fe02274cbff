# Ties the reset of the flop behind head0_gate high in a copy of the database, so the gate is
# unknown until a clock edge. The four-state reset check must fail on head0_gate.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]

foreach iterm [[[$block findBTerm head0_gate] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadOut16mA"} {
    set nets [list [[[$iterm getInst] findITerm c2p] getNet]]
  }
}

# Breadth first back from the pad through the gate's output logic to the nearest flop.
set victim ""
while {$victim eq "" && [llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst findITerm RESET_B] ne "NULL"} {
        set victim $inst
        break
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set nets $next
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] gate_reset_cut_tie]
set tie_net [odb::dbNet_create $block gate_reset_cut_tie_net]
[$tie findITerm L_HI] connect $tie_net
[$victim findITerm RESET_B] disconnect
[$victim findITerm RESET_B] connect $tie_net
$tie setLocation {*}[$victim getLocation]
$tie setPlacementStatus PLACED
puts "gate_reset_cut: [$victim getName] reset tied off"
write_db $::env(DAMAGED_DB)
