# FINE-CODE WINDOW BALANCE
# Run in a session of its own with the slow corner alone, since with both corners loaded a
# forwarded strobe's latency mixes them. Reads BALANCE_DB and BALANCE_SPEF, times each fine-code
# pin against its strobe in func mode, and where a pin sits nearer the early edge of its +/-1.5 ns
# window than the late one, puts delay cells ahead of the cell that drives its pad while each one
# makes the nearer edge's slack larger. Prints one line a pin, 'window_balance: PORT INPUT SETUP
# HOLD -> SETUP HOLD CELLS...', where INPUT is the pad driver's input on the path, which the ECO
# session repeats on its own database; nothing is written here.
# The delay goes ahead of the pad driver and not between it and the pad, so the long net to the pad
# keeps its pins, its wires and the SPEF's parasitics: on P20F the delay cells sat between the
# scan-out multiplexer and head1_fine[1]'s pad, that net was routed again with 134 fF of wire
# against the 86 fF this session had read, and sign-off found the pin 0.41 ns later than here.
# Where the pad's driver is the fine-code flop itself, the delay still goes in front of the pad.
set libs [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  lappend libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(BALANCE_DB)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BALANCE_SDC)
if {[info exists ::env(BALANCE_SPEF)] && $::env(BALANCE_SPEF) ne ""} {
  read_spef $::env(BALANCE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

proc window_slacks {port} {
  set setup [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -to [get_ports $port] -path_delay min] 0] slack]
  return [list $setup $hold]
}

# The cell that drives a pad's input pin.
proc pad_driver {pad_pin} {
  lassign [split $pad_pin /] inst_name pin_name
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The driver of the net on a pin.
proc pin_driver {pin_name} {
  if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name] == 0} {
    return ""
  }
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [[[$inst findITerm $term_name] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# The pad driver's input pin on the port's worst late path; the pad's own input where a flop drives
# the pad.
proc driver_input {port pad_pin} {
  set driver [pad_driver $pad_pin]
  if {[[[[ord::get_db_block] findInst $driver] getMaster] isSequential]} {
    return $pad_pin
  }
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  foreach pin [[$path_end path] pins] {
    set name [get_full_name $pin]
    if {[string first "$driver/" $name] == 0 && [get_property $pin direction] eq "input"} {
      return $name
    }
  }
  error "window_balance: no input of $driver on the late path to $port"
}

# stronger_masters: the stronger masters of a cell's own family, weakest first.
source [file join [file dirname [info script]] electrical_mend.tcl]

# A pin nearer its late edge gets stronger drivers instead: each cell on its worst path but the flop
# and the pad tries the stronger masters of its own function, and keeps the one that leaves the
# larger of the two slacks' minimum (P20: head0_fine[0] 0.45 ns past the late edge behind an inv_1
# and a nor2_1 on long wires). Prints 'window_size: INSTANCE MASTER' for each cell it changes.
proc size_late_path {port} {
  lassign [window_slacks $port] setup hold
  set path_end [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {![regexp {^(.*)/[^/]+$} [get_full_name $pin] -> inst_name]} continue
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL" || [lsearch -exact $insts $inst] >= 0} continue
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] || [string match *dfr* $master]} continue
    lappend insts $inst
  }
  foreach inst $insts {
    set name [$inst getName]
    set start_master [[$inst getMaster] getName]
    set best $start_master
    set best_min [expr {min($setup, $hold)}]
    foreach master [stronger_masters $start_master] {
      replace_cell $name $master
      lassign [window_slacks $port] trial_setup trial_hold
      if {min($trial_setup, $trial_hold) > $best_min + 0.005} {
        set best $master
        set best_min [expr {min($trial_setup, $trial_hold)}]
      }
    }
    replace_cell $name $best
    lassign [window_slacks $port] setup hold
    if {$best ne $start_master} {
      puts "window_size: $name $best"
    }
  }
}

set cells $::env(WINDOW_DELAY_CELLS)
set count 0
set ports {}
foreach head {0 1} {
  foreach bit {0 1 2 3 4 5} {
    lappend ports "head${head}_fine\[$bit\]"
  }
}
foreach port $ports {
  lassign [window_slacks $port] setup hold
  set chosen {}
  # The pad's input pin, behind which the delay goes.
  set pad_pin ""
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad_pin "[[$iterm getInst] getName]/c2p"
    }
  }
  if {$pad_pin eq ""} {
    error "window_balance: no pad found for $port"
  }
  set start_setup $setup
  set start_hold $hold
  if {$setup < $hold} {
    size_late_path $port
    lassign [window_slacks $port] setup hold
  }
  set input [driver_input $port $pad_pin]
  # Each round tries every cell and keeps the one that leaves the larger of the two slacks' minimum,
  # as long as that minimum grows.
  while {$hold < $setup} {
    set best ""
    set best_min [expr {min($setup, $hold)}]
    foreach cell $cells {
      set name "window_trial_$count"
      insert_buffer -load_pins [get_pins $input] -buffer_cell $cell -buffer_name $name -net_name "${name}_net"
      lassign [window_slacks $port] trial_setup trial_hold
      # remove_buffers strips every buffer when its argument matches nothing, so the trial cell is
      # found as the input's new driver and checked first.
      set trial [pin_driver $input]
      if {![string match *window_trial_* $trial]} {
        error "window_balance: trial cell $name not found ahead of $input, found $trial"
      }
      remove_buffers [get_cells $trial]
      if {min($trial_setup, $trial_hold) > $best_min + 0.005} {
        set best $cell
        set best_min [expr {min($trial_setup, $trial_hold)}]
      }
      incr count
    }
    if {$best eq ""} break
    set name "window_kept_$count"
    insert_buffer -load_pins [get_pins $input] -buffer_cell $best -buffer_name $name -net_name "${name}_net"
    incr count
    lappend chosen $best
    lassign [window_slacks $port] setup hold
  }
  puts [format "window_balance: %s %s %.3f %.3f -> %.3f %.3f %s" $port $input $start_setup $start_hold $setup $hold $chosen]
}
