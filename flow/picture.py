# Layout picture from the box list that the placement stage writes, for klayout -zz -r
import pya

# kind: layer, colour, dither pattern (0 solid, 1 hollow, 2 hatched), in
# drawing order from the top
styles = [
    ("pin", 7, "#d02020", 0),
    ("keepout", 6, "#d02020", 2),
    ("spare", 3, "#e08020", 0),
    ("strap", 5, "#d8b888", 1),
    ("macro", 4, "#3060c0", 0),
    ("flop", 2, "#6a9a5a", 0),
    ("cell", 1, "#b4b4b4", 0),
    ("die", 0, "#404040", 1),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("eslate_alg")
layers = {}
for kind, number, colour, pattern in styles:
    layers[kind] = layout.layer(number, 0)

with open(source) as boxes:
    for line in boxes:
        kind, x0, y0, x1, y1 = line.split()[:5]
        top.shapes(layers[kind]).insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

for kind, number, colour, pattern in styles:
    node = pya.LayerPropertiesNode()
    node.name = kind
    node.source = "%d/0" % number
    node.frame_color = int(colour[1:], 16)
    node.fill_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(target, int(width), int(height))
