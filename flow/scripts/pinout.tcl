# PINOUT
# Ports name their own pad, and supply pads are named by instance. West and east run south to
# north, north and south run west to east.
set ::pinout [dict create]
dict set ::pinout west {
  clk u_pad_iovdd_w0 u_pad_iovss_w0 rst_n test_mode scan_en head0_start head0_abort
  u_pad_vdd_w0 u_pad_vss_w0 head1_start head1_abort spi_cs_n spi_sclk spi_mosi spi_miso irq
  u_pad_iovdd_w1 u_pad_iovss_w1
}
dict set ::pinout north {
  seg_data[0] seg_data[1] seg_data[2] seg_data[3] seg_data[4] seg_data[5] seg_data[6] seg_data[7]
  u_pad_vdd_n0 seg_clk seg_valid u_pad_vss_n0
  seg_data[8] seg_data[9] seg_data[10] seg_data[11] seg_data[12] seg_data[13] seg_data[14] seg_data[15]
}
dict set ::pinout east {
  head0_fb_x head0_fb_y u_pad_iovss_e0 head0_gate
  head0_fine[0] head0_fine[1] head0_fine[2] head0_fine[3] head0_fine[4] head0_fine[5]
  head0_busy u_pad_iovdd_e0 u_pad_vdd_e0 u_pad_vss_e0 u_pad_vdd_e1 u_pad_vss_e1
}
dict set ::pinout south {
  u_pad_vdd_s0 u_pad_vss_s0 u_pad_vdd_s1 u_pad_vss_s1 u_pad_iovdd_s0 head1_busy
  head1_fine[5] head1_fine[4] head1_fine[3] head1_fine[2] head1_fine[1] head1_fine[0]
  head1_gate u_pad_iovss_s0 head1_fb_y head1_fb_x
}

# The pad instance behind a port, or the named supply pad.
proc pad_instance {item} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $item]
  if {$bterm eq "NULL"} {
    set inst [$block findInst $item]
    if {$inst eq "NULL"} {
      error "no port or pad named $item"
    }
    return $inst
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $item reaches no pad"
}

# The scan enable that test mode qualifies: the output of the core's scan gate, whose inputs must
# be the scan_en and test_mode pads.
proc scan_enable_net {} {
  set block [ord::get_db_block]
  set gate [$block findInst u_core.u_scan_gate.u_cell]
  if {$gate eq "NULL"} {
    error "no scan gate u_core.u_scan_gate.u_cell"
  }
  foreach {pin port} {A scan_en B test_mode} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL" || $net ne [[[pad_instance $port] findITerm p2c] getNet]} {
      error "scan gate input $pin is not the $port pad"
    }
  }
  return [[$gate findITerm X] getNet]
}
