import pya

# Read with klayout -zz -r flow/clock_tree_image.py -rd tsv_file=... -rd png_file=...
macros = []
edges = []
with open(tsv_file) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "macro":
            macros.append([float(value) for value in fields[2:6]])
        elif fields[0] == "edge":
            level, kind = int(fields[1]), fields[2]
            edges.append((level, kind, [float(value) for value in fields[3:7]]))
if not macros or not edges:
    raise RuntimeError("clock_tree_image: no macros or clock edges in %s" % tsv_file)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("clock_tree")
macro_layer = layout.layer(1, 0)
gate_layer = layout.layer(2, 0)
levels = sorted({level for level, _, _ in edges})
level_layers = {level: layout.layer(10 + level, 0) for level in levels}
sink_layer = layout.layer(3, 0)

def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)

for x0, y0, x1, y1 in macros:
    top.shapes(macro_layer).insert(box(x0, y0, x1, y1))

# SRAM FIELD WINDOW
field = pya.DBox(min(m[0] for m in macros) - 60, min(m[1] for m in macros) - 20,
                 max(m[2] for m in macros) + 60, max(m[3] for m in macros) + 20)

for level, kind, (x0, y0, x1, y1) in edges:
    if not (field.contains(pya.DPoint(x0, y0)) or field.contains(pya.DPoint(x1, y1))):
        continue
    line_width = 1.5 if kind == "sink" else 3.0
    top.shapes(level_layers[level]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], line_width))
    if kind == "gate":
        top.shapes(gate_layer).insert(box(x1 - 6, y1 - 6, x1 + 6, y1 + 6))
    if kind in ("sink", "sram"):
        top.shapes(sink_layer).insert(box(x1 - 1, y1 - 1, x1 + 1, y1 + 1))

# COLOURS
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf]

def add_layer(layer_index, colour, fill):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
add_layer(macro_layer, 0xc8c8c8, True)
for level in levels:
    add_layer(level_layers[level], palette[level % len(palette)], True)
add_layer(sink_layer, 0x000000, True)
add_layer(gate_layer, 0xff0000, True)
view.max_hier()
view.zoom_box(field)
view.save_image(png_file, int(width), int(int(width) * field.height() / field.width()))
print("clock tree image: %d macros, %d edges, levels %s" % (len(macros), len(edges), levels))
