import os
import sys

import klayout.lay as lay

source, target = sys.argv[1:3]

# LAYERS
# Only the metals are drawn, M1 dimmest.
metals = {
    "M1 19/0": 0x303030, "M2 20/0": 0x1f4e79, "M3 30/0": 0x2e7d32, "M4 40/0": 0xb8860b,
    "M5 50/0": 0xc0392b, "M6 60/0": 0x8e44ad, "M7 70/0": 0x17a2b8,
}

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(source, False)
view.clear_layers()
for name, colour in metals.items():
    node = lay.LayerPropertiesNode()
    node.name, node.source = name.split()
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(target, 1600, 1100)
if not os.path.getsize(target):
    sys.exit(f"no picture written to {target}")
