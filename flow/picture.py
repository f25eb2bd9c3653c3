# =============================================================================
# picture.py : layout picture of a level's GDS
# =============================================================================
# Run as: klayout -zz -r flow/picture.py -rd gds=...
#   -rd width=PIXELS -rd out=PNG

import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.load_layout(gds, 0)  # noqa: F821 (set by -rd)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#000000")
view.set_config("text-visible", "false")

# Routing layers only, each in its own colour, so that the wiring, macros and
# channels show at this size.
colours = {20: 0x3060ff, 30: 0x30c030, 40: 0xff4040, 50: 0xffd000, 60: 0x30e0e0, 70: 0xe040e0}
view.clear_layers()
for layer, colour in colours.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 5
    view.insert_layer(view.end_layers(), node)

size = int(width)  # noqa: F821
layout = view.cellview(0).layout()
box = layout.top_cell().dbbox()
height = max(1, int(size * box.height() / box.width()))
view.save_image(out, size, height)  # noqa: F821
print(f"picture written: {out} ({size} x {height})")
