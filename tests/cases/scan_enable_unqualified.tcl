# Ties the scan gate's test_mode input high in a copy of the database, so every scan enable follows
# scan_en in mission mode too. The scan shift check must fail its qualification and mission items.
read_db $::env(CLEAN_DB)
set block [ord::get_db_block]

set gate [$block findInst u_core.u_scan_gate.u_cell]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_enable_unqualified_tie]
set tie_net [odb::dbNet_create $block scan_enable_unqualified_net]
[$tie findITerm L_HI] connect $tie_net
[$gate findITerm B] disconnect
[$gate findITerm B] connect $tie_net
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
puts "scan_enable_unqualified: [$gate getName] input B tied high"
write_db $::env(DAMAGED_DB)
