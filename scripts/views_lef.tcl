read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set output $::env(VIEWS_LEF)

# ABSTRACT
# Nothing may be routed over the chip, so every layer is obstructed over the whole die.
write_abstract_lef -bloat_occupied_layers $output.raw

# PAD DIODES
# The kit's pad LEF has no antenna data, so the abstract gets none from it. Each pad's diffusion is
# summed from the kit's netlist of the pad instead, over the ESD diodes that its pad net reaches in
# metal. The drivers' drains, whose area the netlist does not give, and the diodes behind the input
# resistor are left out, so the figure errs low.
set cdl_file $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl
set channel [open $cdl_file]
set ports [dict create]
set devices [dict create]
set current ""
foreach line [split [string map {"\n+" " "} [read $channel]] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -glob -- [string toupper [lindex $words 0]] {
    .SUBCKT {
      set current [lindex $words 1]
      dict set ports $current [lrange $words 2 end]
      dict set devices $current {}
    }
    .ENDS {
      set current ""
    }
    D* - X* {
      if {$current ne ""} {
        dict lappend devices $current $words
      }
    }
  }
}
close $channel

proc area_um2 {text} {
  set scale {f 1e-15 p 1e-12 n 1e-9 u 1e-6}
  if {[regexp {^([0-9.eE+-]+)([fpnu]?)$} $text -> value unit]} {
    return [expr {$value * ($unit eq "" ? 1.0 : [dict get $scale $unit]) * 1e12}]
  }
  error "views_lef: cannot read the area $text"
}

proc diode_area {subcircuit net} {
  if {![dict exists $::devices $subcircuit]} {
    return 0.0
  }
  set total 0.0
  foreach words [dict get $::devices $subcircuit] {
    set name [string toupper [lindex $words 0]]
    if {[string match D* $name]} {
      if {$net ni [lrange $words 1 2]} continue
      set count 1
      set area 0.0
      foreach word [lrange $words 3 end] {
        regexp {^m=(\d+)$} $word -> count
        if {[regexp {^a=(\S+)$} $word -> text]} {
          set area [area_um2 $text]
        }
      }
      set total [expr {$total + $count * $area}]
    } else {
      set slash [lsearch -exact $words /]
      set nets [lrange $words 1 [expr {$slash - 1}]]
      set child [lindex $words [expr {$slash + 1}]]
      if {![dict exists $::ports $child]} continue
      foreach port [dict get $::ports $child] connected $nets {
        if {$connected eq $net} {
          set total [expr {$total + [diode_area $child $port]}]
        }
      }
    }
  }
  return $total
}

# PIN ANTENNA DATA
# A port's net joins only its pad and its bond pad, whose LEFs have no antenna data. Any other cell
# on it would bring gate area that this sum leaves out, so it stops the view.
set antenna [dict create]
set foreign 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set diffusion [expr {$diffusion + [diode_area [$master getName] pad]}]
    } elseif {![string match IO_BOND_* [[$iterm getInst] getName]]} {
      puts "views_lef: [$bterm getName] reaches [[$iterm getInst] getName] ([$master getName])"
      incr foreign
    }
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict set antenna [$bterm getName] [list $diffusion $layer]
}

# LEF
# The writer leaves an empty PORT where a supply pin has a shape it does not write, which some
# readers reject, so empty ports are dropped.
set channel [open $output.raw]
set lines [split [read $channel] "\n"]
close $channel
set channel [open $output w]
set pin ""
set missing 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string trim $line] eq "PORT" && [string trim [lindex $lines [expr {$index + 1}]]] eq "END"} {
    incr index
    continue
  }
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  puts $channel $line
  if {[regexp {^\s*USE SIGNAL} $line] && [dict exists $antenna $pin]} {
    lassign [dict get $antenna $pin] diffusion layer
    if {$diffusion > 0} {
      puts $channel [format "    ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion $layer]
    } else {
      puts "views_lef: no diffusion on the net of $pin"
      incr missing
    }
  }
}
close $channel
file delete $output.raw
puts "views_lef: [dict size $antenna] signal pins, $missing without antenna data, $foreign other cells on port nets"
if {$missing || $foreign} {
  exit 1
}
