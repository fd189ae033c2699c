import pya

# Read with klayout -zz -r flow/spares_image.py -rd tsv_file=... -rd png_file=... -rd width=...
shapes = {"core": [], "macro": [], "register": [], "spare": [], "used": []}
regions = {}
with open(tsv_file) as table:
    for line in table:
        fields = line.rstrip("\n").split("\t")
        box = [float(value) for value in fields[2:6]]
        shapes[fields[0]].append(box)
        if fields[0] in ("spare", "used"):
            regions.setdefault(fields[1], []).append((fields[0], box))
if not shapes["macro"] or not shapes["spare"]:
    raise RuntimeError("spares_image: no macros or spares in %s" % tsv_file)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("spares")
layers = {name: layout.layer(index, 0) for index, name in
          enumerate(["core", "macro", "register", "reserve", "hop", "used"], 1)}

def insert(layer, box, grow=0.0):
    x0, y0, x1, y1 = box
    top.shapes(layers[layer]).insert(pya.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

for box in shapes["core"]:
    x0, y0, x1, y1 = box
    top.shapes(layers["core"]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1),
                                                 pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
for box in shapes["macro"]:
    insert("macro", box)
for box in shapes["register"]:
    insert("register", box)
# Spares are drawn 4 um larger than they are, so single cells show at full-die scale
for region, entries in regions.items():
    for kind, box in entries:
        insert("used" if kind == "used" else ("reserve" if region == "reserve" else "hop"), box, 4.0)

# COLOURS
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def add_layer(name, colour):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layers[name])
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.clear_layers()
add_layer("core", 0x000000)
add_layer("macro", 0xc8c8c8)
add_layer("register", 0xa6cee3)
add_layer("reserve", 0x1f77b4)
add_layer("hop", 0xff7f0e)
add_layer("used", 0xd62728)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, int(width), int(int(width) / 2 + 40))
counts = {kind: len(shapes[kind]) for kind in ("spare", "used", "register")}
print("spares image: %(spare)d spares free, %(used)d used, %(register)d registers" % counts)
