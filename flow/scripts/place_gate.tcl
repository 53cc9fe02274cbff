source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS AS WRITTEN
# The committed SDC is read again with every unmatched name recorded, since OpenSTA only warns.
set ::unmatched {}
rename sta::sta_warn sta::sta_warn_reported
proc sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    lappend ::unmatched $message
  }
  sta::sta_warn_reported $id $message
}
read_sdc $::env(AUBISQUE_SDC)
rename sta::sta_warn {}
rename sta::sta_warn_reported sta::sta_warn
foreach message $::unmatched {
  lappend failures "constraint matches nothing: $message"
}

# CONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach check {-unconstrained_endpoints -no_clock -loops -generated_clocks} {
  if {![check_setup $check -verbose]} {
    lappend failures "check_setup $check"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend failures "row [$row getName] runs under macro [$inst getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        puts "place_gate: [$inst getName] [[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$floating} {
  lappend failures "$floating supply pins without a net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# PLACED TIMING
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# FIGURES
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && ![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set overflow unknown
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {^\s*\d+\s+\|\s+([0-9.]+)\s+\|} $line -> overflow
}
close $log
set die [$block getDieArea]
set runtime 0
foreach stage {3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp} {
  set log [open $::env(LOG_DIR)/$stage.log]
  foreach line [split [read $log] \n] {
    if {[regexp {Elapsed time: (?:(\d+):)?(\d+):(\d+)[.\[]} $line -> hours minutes seconds]} {
      set hours [expr {$hours eq "" ? 0 : $hours}]
      incr runtime [expr {3600 * [scan $hours %d] + 60 * [scan $minutes %d] + [scan $seconds %d]}]
    }
  }
  close $log
}
set figures [format "place: slow WNS %.3f ns, TNS %.1f ns, fast hold WNS %.3f ns, overflow %s, cells %d, cell area %.0f um2, core %.1f x %.1f um, die %.0f um, placement %d s" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
  [sta::worst_slack -corner fast -min] $overflow $cells $cell_area \
  [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] [expr {[$die dx] / 1000.0}] $runtime]
puts "place_gate: $figures"
set notes [open $::env(NOTES_FILE) a]
puts $notes "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $figures"
close $notes

if {[llength $failures]} {
  foreach failure $failures {
    puts "place_gate: FAIL $failure"
  }
  exit 1
}
puts "place_gate: pass"
