set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting CHECK_DB $repo/build/flow/results/ihp-sg13g2/aubisque/base/6_final.odb]
set share_limit 10.0
# Tiles are two Metal5 and TopMetal2 strap pitches wide. Charge from decap further away has to
# cross a strap and its via stacks, so decap must lie within about this distance of its logic.
set tile 151.2
# A tile may fall to half the chip's share, where placement left little room, but no further.
set tile_limit [expr {$share_limit / 2}]
# Tiles with less than a tenth of their area in logic cells are macro halos or core margin.
set tile_logic 0.10

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

if {![file exists $database] || [catch {read_db $database} message]} {
  report 0 "database" [expr {[file exists $database] ? "cannot read $database: $message" : "missing $database"}]
  puts "check_decap: $::failures failures"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]

# CELL AREAS BY TILE
# A cell counts in the tile that holds its centre. Fill cells count nowhere.
set columns [expr {int(ceil([$core dx] / 1000.0 / $tile))}]
set rows [expr {int(ceil([$core dy] / 1000.0 / $tile))}]
set logic_total 0
set decap_total 0
set logic_by_tile [dict create]
set decap_by_tile [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set name [$master getName]
  set decap [string match *decap* $name]
  if {[$master isFiller] && !$decap} continue
  set area [expr {[$master getWidth] * [$master getHeight]}]
  set box [$inst getBBox]
  set column [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / 1000.0 / $tile)}]
  set row [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]) / 1000.0 / $tile)}]
  set key [list [expr {min($column, $columns - 1)}] [expr {min($row, $rows - 1)}]]
  if {$decap} {
    incr decap_total $area
    dict incr decap_by_tile $key $area
  } else {
    incr logic_total $area
    dict incr logic_by_tile $key $area
  }
}

# SHARE
# The share is taken of the logic cells, decap and fill left out.
set share [expr {$logic_total > 0 ? 100.0 * $decap_total / $logic_total : 0.0}]
report [expr {$share >= $share_limit}] "decap share" \
  [format "%.0f um2 of decap, %.1f%% of %.0f um2 of logic cells (at least %.0f%%)" \
    [expr {$decap_total / 1.0e6}] $share [expr {$logic_total / 1.0e6}] $share_limit]

# SPREAD
set tile_area [expr {$tile * $tile * 1.0e6}]
set judged 0
set low 0
set worst ""
set worst_share 100.0
dict for {key logic} $logic_by_tile {
  if {$logic < $tile_logic * $tile_area} continue
  incr judged
  set decap [expr {[dict exists $decap_by_tile $key] ? [dict get $decap_by_tile $key] : 0}]
  set tile_share [expr {100.0 * $decap / $logic}]
  if {$tile_share < $tile_limit} {
    incr low
  }
  if {$tile_share < $worst_share} {
    set worst_share $tile_share
    set worst $key
  }
}
if {$judged == 0} {
  report 0 "decap spread" "no tile holds logic"
} else {
  lassign $worst column row
  report [expr {$low == 0}] "decap spread" [format "%d of %d tiles of %.1f um below %.0f%%, worst %.1f%% in the tile at %.0f, %.0f um" \
    $low $judged $tile $tile_limit $worst_share [expr {([$core xMin] / 1000.0) + $column * $tile}] \
    [expr {([$core yMin] / 1000.0) + $row * $tile}]]
}

if {$::failures} {
  puts "check_decap: $::failures failures"
  exit 1
}
puts "check_decap: all items pass"
