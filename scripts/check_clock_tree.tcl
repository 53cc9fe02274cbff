set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set results $repo/build/flow/results/ihp-sg13g2/aubisque/base
set database [setting CHECK_DB $results/6_final.odb]
set spef [setting CHECK_SPEF $results/6_final.spef]
set sdc [setting CHECK_SDC $repo/flow/constraints/aubisque.sdc]
set corner [setting CHECK_CORNER slow]
set config [setting CHECK_CONFIG $repo/signoff/aubisque.toml]
set insertion_limit 3.5
set skew_limit 0.6

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  if {$::failures} {
    puts "check_clock_tree: $::failures failures"
    exit 1
  }
  puts "check_clock_tree: all items pass"
  exit 0
}

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {![dict exists $libraries $corner]} {
  report 0 "corner" "unknown corner '$corner'"
  finish
}
lassign [dict get $libraries $corner] stdcell io sram_corner
set files [list $platform/$stdcell.lib $platform/$io.lib \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib $sram/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram_corner.lib]

# LISTED OFFSETS
# Registers clocked early on purpose stand in the sign-off configuration under [[timing.offset]],
# each entry with its reason. They are set apart from the skew and reported on their own.
if {![file exists $config]} {
  report 0 "listed offsets" "missing $config"
  finish
}
set handle [open $config]
set text [read $handle]
close $handle
set offset_names {}
set entries [regexp -all -inline {\[\[timing\.offset\]\][^\[]*?name\s*=\s*\[([^\]]*)\]} $text]
foreach {whole names} $entries {
  foreach {quoted name} [regexp -all -inline {"([^"]*)"} $names] {
    lappend offset_names $name
  }
}
if {[regexp -all {\[\[timing\.offset\]\]} $text] != [llength $entries] / 2} {
  report 0 "listed offsets" "an \[\[timing.offset\]\] entry of $config has no name list that this check can read"
  finish
}

# DESIGN
# One corner a session, so generated clocks and parasitics never mix corners.
foreach file [concat $database $spef $sdc $files] {
  if {![file exists $file]} {
    report 0 "design at $corner" "missing $file"
    finish
  }
}
if {[catch {
  read_db $database
  foreach file $files {
    read_liberty $file
  }
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  source $sdc
  read_spef $spef
} message]} {
  report 0 "design at $corner" "cannot load: $message"
  finish
}

# ARRIVALS
# Each register's clock pin is read at its rising edge, from the same edge at the clk pad's
# outside pin, which leaves out the board's driver. A flop behind an odd number of inverters
# takes that edge from the falling edge of clk.
# OpenSTA crashes on an arrival query before the first full timing update.
worst_slack -max
set pad ""
foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
if {$pad eq ""} {
  report 0 "clock pad at $corner" "no pad on port clk"
  finish
}
set pad_rise [get_property $pad arrival_max_rise]
set pad_fall [get_property $pad arrival_max_fall]
set arrivals {}
set offsets {}
set unclocked {}
set mixed {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
  if {"clk" ni $clocks} continue
  if {[llength $clocks] > 1} {
    lappend mixed [get_full_name $pin]
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [expr {$rise > $fall ? $rise - $pad_fall : $rise - $pad_rise}]
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {$cell in $offset_names} {
    lappend offsets [list $arrival [get_full_name $pin]]
    continue
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
if {[llength $arrivals] == 0} {
  report 0 "clock pins at $corner" "no register on clk has an arrival"
  finish
}
set odd [concat $unclocked $mixed]
report [expr {[llength $odd] == 0}] "clock pins at $corner" \
  "[llength $arrivals] registers on clk alone, [llength $mixed] also on another clock, [llength $unclocked] without an arrival[expr {[llength $odd] ? ", first [lindex $odd 0]" : ""}]"

# INSERTION AND SKEW
# Late arrivals with the constraints' derate, so the figures are no better than the timer's.
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
report [expr {$latest <= $insertion_limit}] "clock insertion at $corner" \
  [format "%.3f ns at %s (limit %.1f ns)" $latest $latest_pin $insertion_limit]
report [expr {$latest - $earliest <= $skew_limit}] "clock skew at $corner" \
  [format "%.3f ns, %.3f ns at %s to %.3f ns (limit %.1f ns), %d listed offsets set apart" \
  [expr {$latest - $earliest}] $earliest $earliest_pin $latest $skew_limit [llength $offsets]]

# The listed registers must all be found on clk, and each is reported with its lead on the
# earliest of the others. A lead is what the configuration's reason asks for; only its sign is
# judged here, since a listed register clocked late would eat into its own path's period.
set leads {}
foreach entry $offsets {
  lassign $entry arrival pin
  lappend leads [format "%s %.3f ns" $pin [expr {$earliest - $arrival}]]
}
set late {}
foreach entry $offsets {
  if {[lindex $entry 0] > $earliest} {
    lappend late [lindex $entry 1]
  }
}
report [expr {[llength $offsets] == [llength $offset_names] && [llength $late] == 0}] "listed offsets at $corner" \
  "[llength $offsets] of [llength $offset_names] listed registers found on clk[expr {[llength $late] ? ", [llength $late] later than the earliest other register" : ""}]; lead on the earliest other: [join $leads {, }]"
finish
