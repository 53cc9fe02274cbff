# EARLY LEAF BALANCE
# The builder leaves register clusters near the root early: on P15 head 0's partial products were
# clocked at 2.02 ns against a latest register at 2.70 ns at the slow corner, 0.08 ns over the 0.6 ns
# skew limit. Each leaf net whose registers' mean arrival lies more than the given window below the
# register mean gets delay cells in front of its driving buffer, one stage per 0.15 ns of the gap.
# Nets that clock an SRAM or a status flop early on purpose, or any clock gate, are left alone.
proc leaf_nets {block} {
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set pins {}
    set other 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm Q] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      } else {
        incr other
      }
    }
    if {$driver eq "" || $other || ![llength $pins]} continue
    if {![regexp {^sg13g2_buf_} [[$driver getMaster] getName]]} continue
    if {[string match clknet_sram_* [$net getName]]} continue
    lappend leaves [list $driver $pins]
  }
  return $leaves
}

proc balance_early_leaves {block target window cell stage_delay prefix} {
  set added 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set early 0
    foreach leaf [leaf_nets $block] {
      lassign $leaf driver pins
      set gap [expr {$target - $window - [mean_arrival $pins]}]
      if {$gap <= 0} continue
      incr early
      set count [expr {max(1, int(ceil($gap / $stage_delay)))}]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] \
          -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
        incr added
      }
    }
    puts "leaf_balance: pass $pass, $early leaves more than $window ns early, $added delay cells in all"
    if {!$early} break
    detailed_placement
    estimate_parasitics -placement
  }
  return $added
}
