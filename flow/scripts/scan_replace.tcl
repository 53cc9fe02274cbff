source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] pinout.tcl]

# SCAN FLOPS
# Flops are rebuilt on their scan master because odb swaps only between masters with equal pins.
# This must run before the power grid, where OpenROAD's own scan_replace crashes on this kit.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [scan_enable_net]

set flops {}
foreach inst [$block getInsts] {
  set scan [scan_master_for $inst]
  if {$scan ne ""} {
    lappend flops [list $inst $scan]
  }
}

set count [dict create]
foreach entry $flops {
  lassign $entry inst scan
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $scan] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  dict incr count $scan
}

dict for {master number} $count {
  puts "scan_replace: $number $master"
}

