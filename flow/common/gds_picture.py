# ============================================================
# gds_picture.py  Layout picture of a streamed GDS
# ============================================================

import pya

colours = {19: 0xb0b0b0, 20: 0x4a90d9, 30: 0x2e7d32, 40: 0xf5a623, 50: 0xe53935, 60: 0x8e6bbf, 70: 0x00838f}
shown = [int(layer) for layer in layers.split(",")]

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, 0)
view.max_hier()

# One solid colour a routing layer, lowest first
view.clear_layers()
layout = view.cellview(0).layout()
for layer in shown:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/0@1"
    props.fill_color = colours[layer]
    props.frame_color = colours[layer]
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, int(width), int(height))
