# Ties the scan gate's test_mode input high in a copy of the database, so every scan enable follows
# scan_en in mission mode too. The scan shift check must fail its qualification and mission items.
# The input tied is the one on the test_mode pad's core net; the copy is not written if the gate
# has no such input.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]

set gate [$block findInst u_core.u_scan_gate.u_cell]
if {$gate eq "NULL"} {
  error "scan_enable_unqualified: no scan gate u_core.u_scan_gate.u_cell"
}
set test_mode_net ""
foreach iterm [[[$block findBTerm test_mode] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set test_mode_net [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$test_mode_net eq ""} {
  error "scan_enable_unqualified: no pad on port test_mode"
}
set tied ""
foreach iterm [$gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$test_mode_net getName]} {
    set tied $iterm
  }
}
if {$tied eq ""} {
  error "scan_enable_unqualified: no input of [$gate getName] is on the test_mode pad's net [$test_mode_net getName]"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_enable_unqualified_tie]
set tie_net [odb::dbNet_create $block scan_enable_unqualified_net]
[$tie findITerm L_HI] connect $tie_net
$tied disconnect
$tied connect $tie_net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
puts "scan_enable_unqualified: [$gate getName] input [[$tied getMTerm] getName] (test_mode) tied high"
write_db $::env(DAMAGED_DB)
