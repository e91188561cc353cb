# ------------------------------------------------------------------
# routed_image.py : picture of the routed and filled GDS
# ------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

gds, out = sys.argv[1:3]

# Metal layers only, the upper ones on top, as numbered in the stack's
# layer map
LAYERS = [
    ("M2", 20, 0x2f6fd6), ("M3", 30, 0x2ca05a), ("M4", 40, 0xd89b2b),
    ("M5", 50, 0xc8372d), ("M6", 60, 0x8e44ad), ("M7", 70, 0x00a3a3),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
layout = view.cellview(index).layout()
view.max_hier()
view.clear_layers()
for name, number, colour in LAYERS:
    found = layout.find_layer(number, 0)
    if found is None:
        sys.exit(f"routed_image: no {name} ({number}/0) in {gds}")
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
view.update_content()
view.zoom_fit()
view.save_image(out, 1600, 1324)
print(f"routed_image: {out}")
