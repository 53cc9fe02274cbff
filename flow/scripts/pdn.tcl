# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ROW STRAP EXTENT
# Metal5 over the segment band carries east-west signals, so the row straps stop below it.
set block [ord::get_db_block]
set band_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [$inst getOrient] in {R90 R270}} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
set strap_pitch 75.6
# Straps sit mid-row, clear of the rail via stacks that pass Metal5 at each row edge.
set strap_offset 39.69
set strap_span [expr {($band_bottom - [[$block getCoreArea] yMin]) / 1000.0 - $::env(MACRO_HALO) - $strap_offset}]
set strap_count [expr {int(floor($strap_span / $strap_pitch)) + 1}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 \
  -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width 1.2 -pitch $strap_pitch -offset $strap_offset \
  -number_of_straps $strap_count
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SEGMENT SRAM GRID
# Rotated, the Metal4 supply pins run east to west, so TopMetal1 stripes cross them with stacked
# vias. The 20 um pitch puts a VDD stripe over VDD!'s short pin-side segments as well as over
# VDDARRAY!, and Metal5 stays free for signals across the band.
set band_masters {}
set log_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[$inst getOrient] in {R90 R270}} {
    lappend band_masters $master
  } else {
    lappend log_masters $master
  }
}
define_pdn_grid -name band -macro -cells [lsort -unique $band_masters] -orient {R90 R270} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid band -layer TopMetal1 -width 2.2 -spacing 2.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid band -layers {Metal4 TopMetal1}
add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# LOG SRAM GRID
# Upright Metal4 pins on the flipped log macros are crossed by Metal5 straps.
define_pdn_grid -name log -macro -cells [lsort -unique $log_masters] -orient {MX} \
  -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid log -layer Metal5 -width 2.2 -spacing 2.8 -pitch 20.0 -offset 4.0
add_pdn_connect -grid log -layers {Metal4 Metal5}
add_pdn_connect -grid log -layers {Metal5 TopMetal1}
