# ============================================================
# picture.py  Layout picture of a placed level, by KLayout
# ============================================================

import pya

# ------------------------------------------------------------
# Kinds and colours
# ------------------------------------------------------------
colours = {
    "die":   0xffffff,
    "cell":  0x4a90d9,
    "flop":  0x2e7d32,
    "clock": 0xe53935,
    "tap":   0xbdbdbd,
    "macro": 0xf5a623,
    "block": 0x8e6bbf,
    "pin":   0x000000,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(colours, start=1)}

aspect = 1.0
# One "kind x0 y0 x1 y1" line per object, in um
with open(boxes) as source:
    for line in source:
        kind, *corners = line.split()
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in corners)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
        if kind == "die":
            aspect = (y1 - y0) / (x1 - x0)

# ------------------------------------------------------------
# View
# ------------------------------------------------------------
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

view.clear_layers()
for number, (kind, colour) in enumerate(colours.items(), start=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    properties.frame_color = 0x000000 if kind in ("die", "macro", "block") else colour
    properties.dither_pattern = 1 if kind == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.set_config("cell-box-visible", "false")
view.zoom_fit()
view.save_image(png, 1600, round(1600 * aspect))
