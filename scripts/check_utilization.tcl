set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set results $repo/build/flow/results/ihp-sg13g2/aubisque/base
set floorplan_db [setting CHECK_FLOORPLAN_DB $results/2_floorplan.odb]
set final_db [setting CHECK_DB $results/6_final.odb]
set config_file [setting FLOW_CONFIG $repo/flow/config.mk]
set tolerance 1.0
# Final use above 74% is not expected to route clean, and leaves no sites for late hold repair.
set final_limit 74.0

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

# FLOW SETTINGS
set config [dict create]
set handle [open $config_file]
foreach line [split [read $handle] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set config $name $value
  }
}
close $handle
foreach name {CORE_UTILIZATION_TARGET MACRO_HALO} {
  if {![dict exists $config $name]} {
    puts "FAIL flow settings: $name missing from $config_file"
    exit 1
  }
}
set target [dict get $config CORE_UTILIZATION_TARGET]
set halo [expr {round([dict get $config MACRO_HALO] * 1000)}]

# AREAS
# Utilization is standard-cell area over the core less macros, their halos and the channel
# keep-outs. Fill and decap are spacers that the flow may place as fill, so they are left out,
# and the decap check counts decap.
proc free_area {block halo} {
  set core [$block getCoreArea]
  set area [expr {[$core dx] / 1000.0 * [$core dy] / 1000.0}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $halo)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $halo)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $halo)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $halo)}]
    set area [expr {$area - ($x1 - $x0) / 1000.0 * ($y1 - $y0) / 1000.0}]
  }
  # Hard placement blockages close the channels between the segment macros like a halo.
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set area [expr {$area - ([$box xMax] - [$box xMin]) / 1000.0 * ([$box yMax] - [$box yMin]) / 1000.0}]
  }
  return $area
}
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [$master getWidth] / 1000.0 * [$master getHeight] / 1000.0}]
    }
  }
  return $area
}
proc scan_flops {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      incr count
    }
  }
  return $count
}
proc core_size {block} {
  set core [$block getCoreArea]
  return [format "%.2f x %.2f um" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}]]
}

# FLOORPLAN
set floorplan_core ""
if {![file exists $floorplan_db]} {
  report 0 "utilization at floorplan" "missing $floorplan_db"
} elseif {[catch {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set block [[$floorplan getChip] getBlock]
  set free [free_area $block $halo]
  set used [expr {100.0 * [cell_area $block] / $free}]
  set flops [scan_flops $block]
  set floorplan_core [core_size $block]
  report [expr {abs($used - $target) <= $tolerance && $flops > 0}] "utilization at floorplan" \
    [format "%.1f%% of %.0f um2 with %d scan flops (target %s%% +/- %.1f)" $used $free $flops $target $tolerance]
} message]} {
  report 0 "utilization at floorplan" "cannot read $floorplan_db: $message"
}

# FINAL
if {![file exists $final_db]} {
  report 0 "utilization at the end" "missing $final_db"
} elseif {[catch {
  set final [odb::dbDatabase_create]
  odb::read_db $final $final_db
  set block [[$final getChip] getBlock]
  set free [free_area $block $halo]
  set used [expr {100.0 * [cell_area $block] / $free}]
  set final_core [core_size $block]
  report [expr {$used <= $final_limit && $final_core eq $floorplan_core}] "utilization at the end" \
    [format "%.1f%% of %.0f um2 (limit %.0f%%), core %s, at the floorplan %s" $used $free $final_limit \
      $final_core [expr {$floorplan_core eq "" ? "unknown" : $floorplan_core}]]
} message]} {
  report 0 "utilization at the end" "cannot read $final_db: $message"
}

if {$::failures} {
  puts "check_utilization: $::failures failures"
  exit 1
}
puts "check_utilization: all items pass"
