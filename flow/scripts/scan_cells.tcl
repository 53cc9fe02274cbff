# SCAN CELLS
# Mission flops and their scan equivalents, with the same reset and drive. Where Q_N is unused
# the flop is taken to the smaller Q-only scan cell.
set ::scan_equivalent {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set ::scan_q_only {
  sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1
  sg13g2_sdfrbp_2 sg13g2_sdfrbpq_2
}

proc scan_master_for {inst} {
  set name [[$inst getMaster] getName]
  if {![dict exists $::scan_equivalent $name]} {
    return ""
  }
  set scan [dict get $::scan_equivalent $name]
  set q_n [$inst findITerm Q_N]
  if {$q_n ne "NULL" && [$q_n getNet] eq "NULL" && [dict exists $::scan_q_only $scan]} {
    set scan [dict get $::scan_q_only $scan]
  }
  return $scan
}

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

