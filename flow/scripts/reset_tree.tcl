# RESET TREE
# Fanout repair buffers a reset net like any other, and on P13 the core reset reached some
# datapath registers through a chain of ten small buffers and missed recovery by 0.44 ns. Here each
# large asynchronous reset net loses its repair buffers and gets a tree built by recursive
# bisection of its loads: every buffer drives at most RESET_TREE_FANOUT loads (the kit's fanout
# limit), sits at the centre of its group, the groups stay compact, and every load is the same
# number of levels down, so no branch is a chain.
# The tree is built before the post-tree repair, which then sizes it with the rest.

proc reset_tree_is_buffer {inst} {
  return [expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}]
}

proc reset_tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reset_tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walks the buffers below a net. Returns {buffers leaves}: the buffer instances, and every other
# load pin.
proc reset_tree_walk {net} {
  set buffers {}
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[reset_tree_is_buffer $inst] && [reset_tree_output $inst] ne ""} {
        lappend buffers $inst
        lappend pending [reset_tree_output $inst]
      } else {
        lappend leaves $iterm
      }
    }
  }
  return [list $buffers $leaves]
}

# Splits a list of {x y iterm} into k groups of about equal size, halving along the longer side
# with the sizes in proportion to the groups on each side.
proc reset_tree_split {items k} {
  if {$k <= 1 || [llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set k1 [expr {$k / 2}]
  set cut [expr {round([llength $sorted] * double($k1) / $k)}]
  return [concat [reset_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $k1] \
    [reset_tree_split [lrange $sorted $cut end] [expr {$k - $k1}]]]
}

# Hangs the loads on the net through a tree of the least depth that the fanout allows. The net
# drives as many subtrees as that depth needs, each as full as the fanout lets it be.
proc reset_tree_build {net items} {
  upvar #0 reset_tree_count count
  set fanout $::env(RESET_TREE_FANOUT)
  if {[llength $items] <= $fanout} {
    foreach item $items {
      [lindex $item 2] connect $net
    }
    return
  }
  set capacity $fanout
  while {$capacity * $fanout < [llength $items]} {
    set capacity [expr {$capacity * $fanout}]
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach group [reset_tree_split $items [expr {int(ceil([llength $items] / double($capacity)))}]] {
    if {[llength $group] == 0} continue
    set leaf_level [expr {[llength $group] <= $fanout}]
    set master [[ord::get_db] findMaster [expr {$leaf_level ? $::env(RESET_TREE_LEAF_CELL) : $::env(RESET_TREE_CELL)}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
    set inst [odb::dbInst_create $block $master "reset_tree_$count"]
    set out [odb::dbNet_create $block "reset_tree_net_$count"]
    incr count
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      } else {
        [$inst findITerm [$mterm getName]] connect $out
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    reset_tree_build $out $group
  }
}

proc reset_tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match reset_tree_* [$inst getName]]} {
      set depth [expr {max($depth, 1 + [reset_tree_depth [reset_tree_output $inst]])}]
    }
  }
  return $depth
}

proc build_reset_trees {} {
  global reset_tree_count
  set reset_tree_count 0
  set block [ord::get_db_block]
  # ROOTS
  # From every asynchronous reset pin back through repair buffers to the first other driver.
  set roots [dict create]
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    while {1} {
      set driver [reset_tree_driver $net]
      if {$driver eq "" || ![reset_tree_is_buffer [$driver getInst]]} break
      set net [reset_tree_input [$driver getInst]]
    }
    dict set roots [$net getName] $net
  }
  set built 0
  dict for {name net} $roots {
    if {[reset_tree_driver $net] eq ""} continue
    lassign [reset_tree_walk $net] buffers leaves
    if {[llength $leaves] < $::env(RESET_TREE_MIN_LOADS)} continue
    # The old buffers and their nets go; the loads hang on the root until the tree takes them.
    set old_nets {}
    foreach buffer $buffers {
      lappend old_nets [reset_tree_output $buffer]
    }
    set items {}
    foreach leaf $leaves {
      set box [[$leaf getInst] getBBox]
      $leaf disconnect
      lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $leaf]
    }
    foreach buffer $buffers {
      odb::dbInst_destroy $buffer
    }
    foreach old $old_nets {
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    # A strong root buffer beside the driver takes the long wires to the subtrees, which a small
    # reset gate drives poorly.
    set first $reset_tree_count
    set driver [[reset_tree_driver $net] getInst]
    set master [[ord::get_db] findMaster $::env(RESET_TREE_ROOT_CELL)]
    set root [odb::dbInst_create $block $master "reset_tree_$reset_tree_count"]
    set root_net [odb::dbNet_create $block "reset_tree_net_$reset_tree_count"]
    incr reset_tree_count
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} continue
      [$root findITerm [$mterm getName]] connect [expr {[$mterm getIoType] eq "INPUT" ? $net : $root_net}]
    }
    $root setLocation {*}[$driver getLocation]
    $root setPlacementStatus PLACED
    reset_tree_build $root_net $items
    puts "reset_tree: $name, [llength $leaves] loads, [llength $buffers] repair buffers removed, [expr {$reset_tree_count - $first}] tree buffers in [reset_tree_depth $net] levels"
    incr built
  }
  puts "reset_tree: $built reset nets rebuilt"
}
