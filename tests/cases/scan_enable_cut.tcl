# Ties the scan enable of the 1000th flop on the chain from head1_fb_x low in a copy of the
# database, so that flop captures its mission input while the chain shifts. The scan shift check
# must fail on chain 2.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]

proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [next_on_chain [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

foreach iterm [[[$block findBTerm head1_fb_x] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadIn"} {
    set net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
set flops 0
while {$flops < 1000} {
  set victim [next_on_chain $net]
  if {[[$victim getMaster] findMTerm SCE] ne "NULL"} {
    incr flops
  }
  set net [[$victim findITerm Q] getNet]
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_enable_cut_tie]
set tie_net [odb::dbNet_create $block scan_enable_cut_tie_net]
[$tie findITerm L_LO] connect $tie_net
[$victim findITerm SCE] disconnect
[$victim findITerm SCE] connect $tie_net
$tie setLocation {*}[$victim getLocation]
$tie setPlacementStatus PLACED
puts "scan_enable_cut: [$victim getName] scan enable tied low"
write_db $::env(DAMAGED_DB)
