set repo [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting CHECK_DB $repo/build/flow/results/ihp-sg13g2/aubisque/base/6_final.odb]
set work [setting CHECK_WORK $repo/build/checks/scan_shift]
set bits 256
set time_limit 1800

set ::failures 0
proc report {ok item detail} {
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}
proc finish {} {
  if {$::failures} {
    puts "check_scan_shift: $::failures failures"
    exit 1
  }
  puts "check_scan_shift: all items pass"
  exit 0
}

if {![file exists $database] || [catch {read_db $database} message]} {
  report 0 "database" [expr {[file exists $database] ? "cannot read $database: $message" : "missing $database"}]
  finish
}
set block [ord::get_db_block]
file mkdir $work

# PADS
proc pad_net {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  error "no pad on port $port"
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The port that a net reaches through buffers and an output pad, or nothing.
proc output_port {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [[$iterm getMTerm] getName] eq "c2p"} {
      return [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
    }
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set port [output_port [[$inst findITerm X] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# Whether a net is another net, looking back through buffers.
proc buffered_from {net target} {
  while {$net ne "NULL" && $net ne $target} {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [expr {$net eq $target}]
}

proc from_test_mode {net} {
  return [buffered_from $net $::test_mode_net]
}

# CLOCK EDGES IN TEST MODE
# A flop's clock is traced back to the clk pad through buffers, inverters, clock gates and the
# test clock muxes (their test input), and the inversions on the way give its active edge.
if {[catch {
  set clock_net [pad_net $block clk p2c]
  set test_mode_net [pad_net $block test_mode p2c]
} message]} {
  report 0 "pads" $message
  finish
}
set inverted_at [dict create $clock_net 0]
proc clock_inverted {net} {
  set steps {}
  while {![dict exists $::inverted_at $net]} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set next [[$inst findITerm A] getNet]
      set invert 0
    } elseif {[regexp {^sg13g2_inv} $master]} {
      set next [[$inst findITerm A] getNet]
      set invert 1
    } elseif {[regexp {gcp_} $master]} {
      set next [[$inst findITerm CLK] getNet]
      set invert 0
    } elseif {[regexp {^sg13g2_mux2} $master] && [from_test_mode [[$inst findITerm S] getNet]]} {
      set next [[$inst findITerm A1] getNet]
      set invert 0
    } else {
      error "clock net [$net getName] is driven by $master [$inst getName]"
    }
    if {$next eq "NULL"} {
      error "[$inst getName] has an open clock input"
    }
    lappend steps [list $net $invert]
    set net $next
  }
  set inverted [dict get $::inverted_at $net]
  foreach step [lreverse $steps] {
    lassign $step net invert
    set inverted [expr {$inverted ^ $invert}]
    dict set ::inverted_at $net $inverted
  }
  return $inverted
}

# CHAINS
# Scan inputs, latch inputs and scan-out mux inputs on a net, looking through repair buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[scan_loads $out]
      }
    } elseif {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$pin eq "D" && [regexp {^sg13g2_dl} $master]} {
      lappend found [list latch $inst]
    } elseif {$pin eq "A1" && [regexp {^sg13g2_mux2} $master]} {
      # Only the stitcher's muxes in front of the four scan-out pads end a chain: spi_miso's test-mode
      # mux also takes a flop's Q on A1, but its flop's chain goes on through a scan input.
      set port [output_port [[$inst findITerm X] getNet]]
      if {[lsearch -exact $::scan_out $port] >= 0} {
        lappend found [list out $inst $port]
      }
    }
  }
  return $found
}

set scan_in {head0_fb_x head0_fb_y head1_fb_x head1_fb_y}
set scan_out {head0_fine[0] head0_fine[1] head1_fine[0] head1_fine[1]}
set visited [dict create]
set latencies {}
set traced 0
foreach in_port $scan_in out_port $scan_out {
  set flops 0
  set falling 0
  set latches 0
  set problem ""
  if {[catch {pad_net $block $in_port p2c} net]} {
    set problem $net
  }
  set end none
  # Time in cycles after the rising edge that launched the bit, with the scan input set at 0.25.
  set time 0.25
  while {$problem eq ""} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind inst port
    if {$kind eq "out"} {
      set end $port
      break
    }
    if {[dict exists $visited [$inst getName]]} {
      set problem "[$inst getName] reached twice"
      break
    }
    dict set visited [$inst getName] 1
    if {$kind eq "flop"} {
      if {[catch {clock_inverted [[$inst findITerm CLK] getNet]} inverted]} {
        set problem $inverted
        break
      }
      set phase [expr {$inverted ? 0.5 : 0.0}]
      set time [expr {floor($time - $phase) + 1 + $phase}]
      incr flops
      incr falling $inverted
    } else {
      incr latches
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$inst getName] has an open Q"
    }
  }
  set latency [expr {int(floor($time))}]
  if {$problem eq "" && $end ne $out_port} {
    set problem "chain leaves at $end"
  }
  if {$problem ne ""} {
    set latency 0
  } else {
    incr traced $flops
  }
  lappend latencies $latency
  report [expr {$problem eq ""}] "chain from $in_port" [expr {$problem eq "" ? \
    "$flops flops ($falling on the falling edge), $latches lock-up latches, out at $end, $latency cycles" : $problem}]
}

# Spare flops drive nothing and belong to no chain.
set total 0
set spares 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  set net [[$inst findITerm Q] getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
  }
  if {$loads} {
    incr total
  } else {
    incr spares
  }
}
report [expr {$traced == $total && $total > 0}] "chains cover every flop" "$traced of $total scan flops on traced chains, $spares spare flops left out"

# SCAN ENABLE IN MISSION MODE
# Every scan enable pin, and the select of each scan-out mux, must hang on the scan gate, whose
# output is scan_en and test_mode, so that scan_en does nothing while test_mode is low.
set problem ""
set gate [$block findInst u_core.u_scan_gate.u_cell]
if {$gate eq "NULL"} {
  set problem "no scan gate u_core.u_scan_gate.u_cell"
} elseif {[catch {
  set scan_en_net [pad_net $block scan_en p2c]
  if {![regexp {^sg13g2_and2} [[$gate getMaster] getName]]} {
    error "scan gate is a [[$gate getMaster] getName]"
  }
  set inputs [list [[$gate findITerm A] getNet] [[$gate findITerm B] getNet]]
  if {!(([buffered_from [lindex $inputs 0] $scan_en_net] && [from_test_mode [lindex $inputs 1]]) ||
        ([buffered_from [lindex $inputs 1] $scan_en_net] && [from_test_mode [lindex $inputs 0]]))} {
    error "scan gate inputs are not the scan_en and test_mode pads"
  }
  set qualified [[$gate findITerm X] getNet]
} message]} {
  set problem $message
}
set enables 0
set loose {}
if {$problem eq ""} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    set pin ""
    if {[[$inst getMaster] findMTerm SCE] ne "NULL"} {
      set pin SCE
    } elseif {[string match scan_out_mux_* [$inst getName]]} {
      set pin S
    }
    if {$pin eq ""} continue
    incr enables
    if {![buffered_from [[$inst findITerm $pin] getNet] $qualified]} {
      lappend loose "[$inst getName]/$pin"
    }
  }
  if {[llength $loose]} {
    set problem "[llength $loose] of $enables scan enable pins not on the scan gate, first [lindex $loose 0]"
  } elseif {$enables == 0} {
    set problem "no scan enable pin found"
  }
}
report [expr {$problem eq ""}] "scan enable qualified" [expr {$problem eq "" ? \
  "$enables scan enable pins and mux selects on scan_en and test_mode" : $problem}]

# NETLIST
# Fill, decap, supply pads and bond pads have no function and no simulation model.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0 || [$master getType] eq "COVER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $work/netlist.v

# CELL MODELS
# Flop and latch outputs get 0.1 ns, or a flop behind more clock buffers than its neighbour
# takes the neighbour's new value in the same time step and the chain loses a bit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set handle [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set cells [read $handle]
close $handle
set delayed [regsub -all {buf \((Q|Q_N), (int_fwire_IQN?)\);} $cells {buf #0.1 (\1, \2);} cells]
set handle [open $work/cells.v w]
puts $handle "// Generated by scripts/check_scan_shift.tcl from the kit's cell models, with delayed outputs."
puts -nonewline $handle $cells
close $handle
if {$delayed == 0} {
  report 0 "cell models" "no flop output found to delay in the kit's models"
  finish
}

# SIMULATION
set parameters {}
foreach latency $latencies chain {0 1 2 3} {
  lappend parameters -Pscan_shift_tb.LATENCY$chain=$latency
}
lappend parameters -Pscan_shift_tb.BITS=$bits
set sram $kit/sg13g2_sram/verilog
set sources [list $repo/scripts/scan_shift_tb.sv $work/netlist.v $work/cells.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_io/verilog/sg13g2_io.v \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v]
# The kit's models use 'ifnone' on edge paths, which Icarus reports and ignores. Any other
# message from the compiler or the simulator stops the check.
set status [catch {exec iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb {*}$parameters -o $work/scan_shift.vvp \
  {*}$sources >& $work/compile.log} message]
set handle [open $work/compile.log]
set messages [lsearch -all -inline -not [split [string trim [read $handle]] \n] "*sorry: ifnone*"]
close $handle
if {$status || [llength $messages]} {
  report 0 "netlist compile" "iverilog [expr {$status ? "failed" : "warned"}], first message: [lindex $messages 0]"
  finish
}
set start [clock seconds]
set status [catch {exec timeout $time_limit vvp -n $work/scan_shift.vvp >& $work/simulation.log} message]
set seconds [expr {[clock seconds] - $start}]
set handle [open $work/simulation.log]
set log [read $handle]
close $handle
set unexpected [lsearch -all -inline -not -regexp [split [string trim $log] \n] {^(SHIFT|MISSION) |\$finish called}]
if {![regexp {SHIFT done} $log] || [llength $unexpected]} {
  report 0 "simulation" [expr {[llength $unexpected] ? "unexpected message: [lindex $unexpected 0]" : "no end after $seconds s (limit $time_limit s): $message"}]
  finish
}

foreach chain {0 1 2 3} {
  if {![regexp "MISSION chain $chain cycles (\\d+) changes (\\d+)" $log -> cycles changes]} {
    report 0 "mission chain $chain" "no result in $work/simulation.log"
  } elseif {$changes == 0 && $cycles > 0} {
    report 1 "mission chain $chain" "scan-out pin held at 0 for $cycles cycles with scan_en high and test_mode low"
  } else {
    report 0 "mission chain $chain" "scan-out pin left 0 in $changes of $cycles cycles with scan_en high and test_mode low"
  }
}

foreach chain {0 1 2 3} in_port $scan_in {
  if {![regexp "SHIFT chain $chain latency (\\d+) bits (\\d+) mismatches (\\d+) found (-?\\d+)" $log -> latency count mismatches found]} {
    report 0 "shift chain $chain" "no result in $work/simulation.log"
    continue
  }
  if {$latency == 0} {
    report 0 "shift chain $chain" "not simulated, the chain from $in_port was not traced"
  } elseif {$mismatches == 0} {
    report 1 "shift chain $chain" "$count bits out unchanged after $latency cycles ($seconds s simulated)"
  } else {
    report 0 "shift chain $chain" "$mismatches of $count bits differ after $latency cycles, [expr {$found < 0 ? "pattern seen at no nearby offset" : "pattern seen after $found cycles"}]"
  }
}
finish
