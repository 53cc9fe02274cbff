read_db $::env(VIEWS_DB)

# Core fill cells have no pins but their supplies and no function, so they stay out of the
# netlist. Decap, antenna diodes, pads and spares are kept.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[string match sg13g2_fill_* [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(VIEWS_NETLIST)
