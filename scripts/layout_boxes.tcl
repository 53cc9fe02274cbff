read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isPad] || [string match sg13g2_IOPad* [$master getName]] || [string match *Corner* [$master getName]]} {
    set kind pad
  } elseif {[string match u_core.u_head0.* $name] || [string match u_core/u_head0/* $name]} {
    set kind head0
  } elseif {[string match u_core.u_head1.* $name] || [string match u_core/u_head1/* $name]} {
    set kind head1
  } elseif {[$master isFiller] || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    # Fill and decap would hide the logic once routed.
    continue
  } elseif {[$master isCore]} {
    set kind other
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
