import os
import pya

colors = {"macro": "#4060ff", "pad": "#a0a0a0", "head0": "#e04040", "head1": "#30b030", "other": "#e0c020"}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("aubisque")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(colors)}
outline = layout.layer(100, 0)

with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()
        box = pya.Box(int(x0), int(y0), int(x1), int(y1))
        if kind == "die":
            top.shapes(outline).insert(box)
        else:
            top.shapes(layers[kind]).insert(box)

path = os.environ["PICTURE_PNG"] + ".gds"
layout.write(path)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(path, True)
view.clear_layers()
for kind, color in colors.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{list(colors).index(kind) + 1}/0"
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
node = pya.LayerPropertiesNode()
node.source = "100/0"
node.frame_color = 0x000000
node.dither_pattern = 1
view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 600, 600)
os.remove(path)
