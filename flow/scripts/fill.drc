# Run as: klayout -b -r fill.drc -rd input=IN.gds -rd output=OUT.gds -rd threads=N
start = Time.now
source($input)
deep
threads(($threads || 4).to_i)

# Returns a pattern holding one box of the given size centred in a cell of the given pitch.
def centred_pattern(name, layer, width, height, pitch_x, pitch_y)
  margin_x = (pitch_x - width) / 2.0
  margin_y = (pitch_y - height) / 2.0
  pattern = fill_pattern(name)
  pattern.shape(layer, 22, box(margin_x, margin_y, margin_x + width, margin_y + height))
  pattern.dim(pitch_x, pitch_y)
  # The footprint starts at the cell's corner, not at the box's (KLayout's default reference is
  # the lower left of the shapes), so the margin stands on both sides of the box.
  pattern.origin(0.0, 0.0)
  pattern
end

# LAYERS
edge_seal = input(39, 0)
# The top cell's own boundary covers the die, so only the placed cells' outlines are kept.
outline = input(189, 4).flatten.raw.with_area(0.0, 1.0e6)
passiv = input(9, 0)
trans = input(26, 0)
no_metal_fill = input(160, 0)
inside = edge_seal.holes.sized(-2.0)

# ACTIV AND GATPOLY FILL
# Cell outlines stand in for the front-end layers inside them, so the fill stays in the halos,
# the core margin and the gaps of the pad ring, and the deck never works through the cells' wells
# and gates. Both fills share that area on the kit's own staggered grids, since the pads and the
# empty frame leave the die short of poly.
# The cells' NWell reaches 0.39 um and pSD 0.3 um beyond their outlines, and the fillers keep 1.1 um
# from those, so the outlines are widened by 1.55 um (P15: 579 AFil.d and 99 GFil.e markers at 1.1).
front_end_keepout = outline.merged.sized(1.55) + passiv.sized(5.0) + trans.sized(1.1)
front_end_area = inside - front_end_keepout
activ = fill_pattern("activ_fill")
activ.shape(1, 22, box(0.8, 0.8, 4.2, 4.2))
activ.dim(5.0, 5.0)
front_end_area.fill(activ, hstep(5.0, 2.5), vstep(0.0, 5.0), multi_origin)
gatpoly = fill_pattern("gatpoly_fill")
gatpoly.shape(5, 22, box(0.0, 0.55, 5.0, 1.95))
gatpoly.dim(10.0, 2.5)
front_end_area.fill(gatpoly, hstep(10.0, 0.0), vstep(5.0, 2.5), multi_origin)

# METAL FILL
# Large squares first, then bars of the kit's smallest filler width along the layer's routing
# direction, then small squares, each at the smallest filler spacing of 0.42 um and each layer kept
# clear of its own shapes. The bars and small squares reach the gaps between routed wires over the
# datapath, where squares on a coarse grid left Metal2 to Metal4 below the 800 um window minimum.
# The grid origin is chosen afresh for every gap, since one grid for the die misses most of the
# gaps between power stripes; the cells are put on the 5 nm drawing grid at the end, so keep-outs
# and filler spacing carry 5 nm more than the rules.
[[8, "metal1", true], [10, "metal2", false], [30, "metal3", true], [50, "metal4", false],
 [67, "metal5", true]].each do |layer, name, horizontal|
  drawn = input(layer, 0) + input(layer, 2)
  # Each pattern keeps its filler 0.215 um inside its cell, and a cell lies wholly in the area, so
  # the keep-out need only make up the rest of the 0.42 um (5 nm spare for the grid). A keep-out of
  # 0.425 left the fill 0.64 um from routed wires, and Metal2 under 25% over the datapath (P17:
  # M2Fil.h in twelve 800 um windows, worst 21.66%; 25.34% with 0.21 in the same window).
  keepout = drawn.sized(0.21) + trans.sized(1.005) + input(layer, 23) + input(layer, 24) + no_metal_fill
  area = inside - keepout
  large = centred_pattern("#{name}_fill_large", layer, 3.5, 3.5, 5.0, 5.0)
  left = area.fill_with_left(large, hstep(5.0), vstep(5.0), multi_origin)
  if horizontal
    bar = centred_pattern("#{name}_fill_bar", layer, 3.0, 1.0, 3.43, 1.43)
    left = left.fill_with_left(bar, hstep(3.43), vstep(1.43), multi_origin)
  else
    bar = centred_pattern("#{name}_fill_bar", layer, 1.0, 3.0, 1.43, 3.43)
    left = left.fill_with_left(bar, hstep(1.43), vstep(3.43), multi_origin)
  end
  small = centred_pattern("#{name}_fill_small", layer, 1.0, 1.0, 1.43, 1.43)
  left.fill(small, hstep(1.43), vstep(1.43), multi_origin)
end

[[126, "topmetal1"], [134, "topmetal2"]].each do |layer, name|
  drawn = input(layer, 0) + input(layer, 2)
  # 3.1 um, since sizing about the seal ring's chamfer fell short of the 3.0 um rule (P15: TM2Fil.c).
  keepout = drawn.sized(3.1) + trans.sized(4.9) + input(layer, 23) + input(layer, 24) + no_metal_fill
  pattern = centred_pattern("#{name}_fill", layer, 5.0, 10.0, 8.05, 13.05)
  (inside - keepout).fill(pattern, hstep(8.05), vstep(13.05), multi_origin)
end

# DRAWING GRID
# The fill cells' origins go to the nearest 5 nm; their patterns' sizes and pitches are multiples of
# it (P15: 1,491,156 Offgrid markers with origins at 1 nm).
layout = source.layout
grid = (0.005 / layout.dbu).round
snapped = 0
instances = []
source.cell_obj.each_inst { |inst| instances << inst if inst.cell.name =~ /\A(activ|gatpoly|metal\d|topmetal\d)_fill/ }
instances.each do |inst|
  trans = inst.trans
  x = (trans.disp.x.to_f / grid).round * grid
  y = (trans.disp.y.to_f / grid).round * grid
  next if x == trans.disp.x && y == trans.disp.y
  inst.trans = RBA::Trans::new(trans.rot, trans.is_mirror?, x, y)
  snapped += 1
end
puts "fill: #{instances.size} fill instances, #{snapped} moved to the #{grid * layout.dbu} um grid"

source.layout.write($output)
puts "fill: #{(Time.now - start).round} s"
