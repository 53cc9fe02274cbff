if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func scan flow}} {
  error "aubisque.sdc: unknown mode '$mode'"
}

set clk_period [expr {$mode eq "scan" ? 40.0 : 8.51}]
set spi_period 100.0
set seg_period 20.0

# CORE CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# PORT CLOCKS
if {$mode ne "scan"} {
  create_clock -name spi_sclk -period $spi_period [get_ports spi_sclk]
  create_clock -name seg_clk -period $seg_period [get_ports seg_clk]
}

# FORWARDED STROBES
if {$mode ne "scan"} {
  # The gate pin is the strobe for the fine code, so the board sees both relative to the same edge.
  create_generated_clock -name head0_strobe -source [get_ports clk] -divide_by 1 [get_ports head0_gate]
  # The gate pin is the strobe for the fine code, so the board sees both relative to the same edge.
  create_generated_clock -name head1_strobe -source [get_ports clk] -divide_by 1 [get_ports head1_gate]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE SELECTION
if {$mode eq "func"} {
  # Functional mode holds the test clock muxes, reset bypass and output muxes in their mission state,
  # and the scan gate holds every scan enable low, so scan_en reaches nothing.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan"} {
  # Scan mode clocks every register from clk through the test clock muxes and bypasses the reset synchronizers.
  set_case_analysis 1 [get_ports test_mode]
}

if {$mode eq "flow"} {
  # The flow leaves scan_en free so shift paths get hold repair, and times its fanout against clk.
  set_input_delay -clock clk 0.0 [get_ports scan_en]
}

# BOARD DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

if {$mode eq "scan"} {
  # TESTER PORTS
  set_input_delay -clock clk -max 12.0 [all_inputs -no_clocks]
  set_input_delay -clock clk -min 0.0 [all_inputs -no_clocks]
  set_output_delay -clock clk -max 12.0 [all_outputs]
  set_output_delay -clock clk -min 0.0 [all_outputs]
} else {
  # SEGMENT PORT
  set_input_delay -clock seg_clk -max 9.0 [get_ports {seg_data[*] seg_valid}]
  set_input_delay -clock seg_clk -min 2.0 [get_ports {seg_data[*] seg_valid}]

  # SPI PORT
  set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_mosi spi_cs_n}]
  set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
  set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
  set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

  # HEAD FINE CODES
  set_output_delay -clock head0_strobe -max -1.5 [get_ports {head0_fine[*]}]
  set_output_delay -clock head0_strobe -min 1.5 [get_ports {head0_fine[*]}]
  set_output_delay -clock head1_strobe -max -1.5 [get_ports {head1_fine[*]}]
  set_output_delay -clock head1_strobe -min 1.5 [get_ports {head1_fine[*]}]
  # The fine code and its strobe leave on the same clk edge, so setup is checked on that edge.
  set_multicycle_path 0 -setup -to [get_ports {head0_fine[*] head1_fine[*]}]
  # Hold goes back to the same edge as setup, which makes the check a +/-1.5 ns window around the strobe.
  set_multicycle_path -1 -hold -to [get_ports {head0_fine[*] head1_fine[*]}]

  if {!$tree_built} {
    # With ideal clocks a strobe port times as a data endpoint, so until the tree is built it is
    # bounded to one core cycle.
    set_max_delay $clk_period -to [get_ports {head0_gate head1_gate}]
    # An ideal strobe has none of the gate path's delay, so until the tree is built the fine code is
    # bounded like its strobe, to one core cycle, and the window is judged after the tree.
    set_max_delay $clk_period -to [get_ports {head0_fine[*] head1_fine[*]}]
  }

  # STEPPER ROTATION
  # rotate_shift reaches only the stepper's radius_x, radius_y and term_latched, through the sine and
  # versine shifters, and holds in every cycle that loads them the value it had a cycle before
  # (assertion rotate_shift_held in the stepper, run by every bench run), so those paths have two
  # cycles. Scan mode keeps one: a capture follows the shift that loaded rotate_shift.
  set rotate_shift_flops [get_cells {u_core.u_head*.u_stepper.rotate_shift*}]
  set rotation_flops [get_cells {u_core.u_head*.u_stepper.radius_x* u_core.u_head*.u_stepper.radius_y* u_core.u_head*.u_stepper.term_latched*}]
  # Two cycles from rotate_shift to the rotation registers, as above.
  set_multicycle_path 2 -setup -from $rotate_shift_flops -to $rotation_flops
  # Hold stays on the launch edge, one cycle before the setup check's capture edge.
  set_multicycle_path 1 -hold -from $rotate_shift_flops -to $rotation_flops
  # STATUS OUTPUTS
  set status_outputs [get_ports {head0_busy head1_busy irq}]
  # Busy and irq are read asynchronously by the host, so they only need to settle within one core cycle.
  set_max_delay $clk_period -to $status_outputs

  # ASYNCHRONOUS INPUTS
  # These pins are sampled by synchronizers in the clk domain, so they are timed from a clk edge.
  set async_inputs [get_ports {rst_n head0_start head0_abort head1_start head1_abort head0_fb_x head0_fb_y head1_fb_x head1_fb_y}]
  set_input_delay -clock clk 0.0 $async_inputs
  # The synchronizer resolves any arrival, so only the wire to its first stage is bounded, to one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from $async_inputs
  if {$mode eq "func"} {
    # In functional mode a head's control and feedback pins change at any time against clk, and each
    # is taken only by its synchronizer's second stage, so the first stage has no hold relation to clk.
    # The flow keeps the check, since scan mode times the same pins from the tester with no minimum
    # delay. rst_n keeps its removal checks, which scan mode's reset bypass shares.
    set_false_path -hold -from [get_ports {head0_start head0_abort head1_start head1_abort head0_fb_x head0_fb_y head1_fb_x head1_fb_y}]
  }
  if {$mode eq "flow"} {
    # With test_mode free, rst_n also reaches every register through the test reset bypass. That path
    # exists only in scan mode, so the flow bounds it to the scan clock's period.
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
  }

  # CLOCK DOMAIN CROSSINGS
  # Segment FIFO pointers are Gray coded through synchronizers, so the bound keeps skew below one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks seg_clk] -to [get_clocks clk]
  # Segment FIFO pointers are Gray coded through synchronizers, so the bound keeps skew below one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks seg_clk]
  # Synchronized crossings have no hold relation between the two clocks.
  set_false_path -hold -from [get_clocks seg_clk] -to [get_clocks clk]
  # Synchronized crossings have no hold relation between the two clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks seg_clk]
  # SPI requests and responses cross by toggle handshakes through synchronizers, bounded to one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
  # SPI requests and responses cross by toggle handshakes through synchronizers, bounded to one core cycle.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]
  # The core also synchronizes spi_cs_n. Its bound counts from the sclk edge, so it adds the 20 ns board budget.
  set_max_delay [expr {20.0 + $clk_period}] -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks clk]
  # Synchronized crossings have no hold relation between the two clocks.
  set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
  # Synchronized crossings have no hold relation between the two clocks.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]

  if {$mode eq "flow"} {
    # TEST CLOCK IN THE FLOW
    # With test_mode free, clk also reaches the port registers through the test clock muxes. Scan
    # mode times these inputs against clk with no minimum delay, so the flow keeps that minimum for
    # hold repair, and their setup against clk is judged in scan mode at the test clock's period.
    set port_inputs [get_ports {seg_data[*] seg_valid spi_mosi spi_cs_n}]
    set_input_delay -clock clk -min 0.0 -add_delay $port_inputs
    # Setup of the port inputs against clk exists only in scan mode, at the test clock's period.
    set_false_path -setup -from $port_inputs -to [get_clocks clk]
    # Port registers see clk only through the test clock mux, and test mode times spi_miso against clk.
    set_false_path -from [get_clocks clk] -to [get_ports spi_miso]
  }
}
