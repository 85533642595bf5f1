import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200

# COLOURS
colours = {
    "die": 0x404040, "keepout": 0x808080, "macro": 0xc8e6a0, "other": 0x9a9a9a,
    "u_ingress": 0x1f77b4, "u_aligner": 0x17becf, "u_mul": 0x2ca02c, "u_xbar": 0xbcbd22, "g_bank": 0xff7f0e,
    "u_prune": 0xd62728, "u_cand_queue": 0xe377c2, "u_sorter": 0x9467bd, "u_regs": 0x8c564b, "spare": 0xffffff,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tkm")
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(colours)}
with open(source) as boxes:
    for line in boxes:
        group, *corners = line.split()
        xmin, ymin, xmax, ymax = map(int, corners)
        shape = db.Box(xmin, ymin, xmax, ymax)
        if group == "die":
            top.shapes(layers[group]).insert(db.Polygon(shape))
        else:
            top.shapes(layers[group]).insert(shape)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.show_layout(layout, False)
view.clear_layers()
for name, layer in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(name) + 1}/0"
    node.fill_color = colours[name]
    node.frame_color = colours[name]
    node.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(target, width, width * 41 // 60)
