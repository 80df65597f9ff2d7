import sys

import klayout.db as db
import klayout.lay as lay

colours = {
    "die": 0x000000,
    "macro": 0xbdbdbd,
    "driver": 0x2ca02c,
    "branch": 0x1f77b4,
    "sram": 0x9467bd,
    "tap": 0xd62728,
    "top": 0x000000,
}
widths = {"branch": 0.3, "sram": 0.5, "tap": 0.6, "top": 1.2}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {name: layout.layer(number, 0) for number, name in enumerate(colours, 1)}

with open(sys.argv[1]) as dump:
    for line in dump:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        if kind in widths:
            top.shapes(layers[kind]).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)], widths[kind]))
        elif kind == "die":
            for edge in (db.DBox(x0, y0, x1, y0 + 0.5), db.DBox(x0, y1 - 0.5, x1, y1),
                         db.DBox(x0, y0, x0 + 0.5, y1), db.DBox(x1 - 0.5, y0, x1, y1)):
                top.shapes(layers[kind]).insert(edge)
        else:
            top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(name) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200, int(sys.argv[4]) if len(sys.argv) > 4 else 700)
