source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] spares.tcl]
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set stage $::env(STAGE)

proc log_lines {name} {
  set path $::env(LOG_DIR)/$name
  if {![file exists $path]} {
    error "stage_report: no log $path"
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  return $lines
}

proc elapsed {names} {
  set total 0
  foreach name $names {
    foreach line [log_lines $name] {
      if {[regexp {Elapsed time: (?:(\d+):)?(\d+):(\d+)[.\[]} $line -> hours minutes seconds]} {
        set hours [expr {$hours eq "" ? 0 : $hours}]
        incr total [expr {3600 * [scan $hours %d] + 60 * [scan $minutes %d] + [scan $seconds %d]}]
      }
    }
  }
  return $total
}

# Last match of a pattern's first group in a log, or the fallback.
proc last_match {name pattern fallback} {
  set value $fallback
  foreach line [log_lines $name] {
    regexp $pattern $line -> value
  }
  return $value
}

# CELL AREAS
set core [$block getCoreArea]
set logic_cells 0
set logic_area 0.0
set decap_area 0.0
set macro_area 0.0
set counts [dict create]
set halo [expr {$::env(MACRO_HALO) * 1000}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + ([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo) / 1.0e6}]
  } elseif {![$master isCore]} {
    continue
  } elseif {[string match sg13g2_decap_* $name]} {
    set decap_area [expr {$decap_area + $area}]
    dict incr counts decap
  } elseif {[$master isFiller]} {
    dict incr counts filler
  } else {
    incr logic_cells
    set logic_area [expr {$logic_area + $area}]
    if {[string match sg13g2_antennanp $name]} {
      dict incr counts diode
    } elseif {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    } elseif {[regexp {^(clkbuf|clkdelay|clk_trunk|clk_root|clkload)} [$inst getName]]} {
      dict incr counts clock
    } elseif {[regexp {^(hold|rebuffer|split|wire|max_length|input|output)\d*} [$inst getName]]} {
      dict incr counts repair
    }
  }
}
set free [expr {[$core dx] * [$core dy] / 1.0e6 - $macro_area}]
foreach key {decap filler diode spare clock repair} {
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
}
set figures [format "%d cells (%d clock, %d repair, %d diodes, %d spare), cell area %.0f um2, site use %.1f%%" \
  $logic_cells [dict get $counts clock] [dict get $counts repair] [dict get $counts diode] \
  [dict get $counts spare] $logic_area [expr {100.0 * ($logic_area + $decap_area) / $free}]]

# TIMING
if {$stage in {cts grt}} {
  read_sdc $::env(RESULTS_DIR)/[expr {$stage eq "cts" ? "4_cts.sdc" : "5_1_grt.sdc"}]
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$stage eq "cts"} {
    estimate_parasitics -placement
  } else {
    estimate_parasitics -global_routing
  }
  # Insertion of clk at the slow corner, as the earliest and latest rising edge at its sinks.
  sta::redirect_string_begin
  report_clock_latency -clocks clk -scenes slow -digits 3
  set latency [sta::redirect_string_end]
  puts $latency
  if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency -> earliest latest]} {
    error "stage_report: no clock latency for clk"
  }
  append figures [format ", clk insertion %.3f to %.3f ns" $earliest $latest]
  append figures [format ", slow WNS %.3f ns, TNS %.1f ns, hold WNS slow %.3f ns, fast %.3f ns" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}

# SPARE REACH
set sites [spare_sites]
lassign [spare_reach $sites $::env(SPARE_REACH)] worst far
append figures [format ", %d spare groups, farthest flop %.1f um from a spare" [llength $sites] $worst]
if {[llength $far]} {
  puts "stage_report: [llength $far] flops beyond $::env(SPARE_REACH) um of a spare"
}

# STAGE FIGURES
switch $stage {
  cts {
    set runtime [elapsed {4_1_cts.log}]
  }
  grt {
    set overflow [last_match 5_1_grt.log {^Total\s.*\s(\d+)\s*$} unknown]
    append figures [format ", decap %.0f um2 (%.1f%% of cell area), overflow %s" \
      $decap_area [expr {100.0 * $decap_area / $logic_area}] $overflow]
    set runtime [elapsed {5_1_grt.log}]
  }
  route {
    set violations [last_match 5_2_route.log {Number of violations = (\d+)} unknown]
    set nets [last_match 5_2_route.log {Found (\d+) net violations} unknown]
    set pins [last_match 5_2_route.log {Found (\d+) pin violations} unknown]
    append figures ", router violations $violations, antenna nets $nets, antenna pins $pins"
    append figures [format ", decap %.1f%% of cell area, %d fillers" \
      [expr {100.0 * $decap_area / $logic_area}] [dict get $counts filler]]
    set runtime [elapsed {5_2_route.log 5_3_fillcell.log}]
  }
  final {
    set fill_time [last_match 6_fill.log {^fill: (\d+) s} ""]
    if {$fill_time eq ""} {
      error "stage_report: the fill log has no run time"
    }
    set runtime [expr {[elapsed {6_1_fill.log 6_report.log 6_1_merge.log}] + $fill_time}]
    append figures [format ", decap %.1f%% of cell area, fill %d s" [expr {100.0 * $decap_area / $logic_area}] $fill_time]
  }
}

set line [format "%s: %s, %d s" $stage $figures $runtime]
puts "stage_report: $line"
set notes [open $::env(NOTES_FILE) a]
puts $notes "[clock format [clock seconds] -format {%Y-%m-%d %H:%M}] $line"
close $notes
