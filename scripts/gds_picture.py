# Picture of the routed layout from the final GDS
#
# Usage: klayout -zz -r scripts/gds_picture.py -rd gds=GDS -rd out=PNG [-rd width=1600]
#
# Draws the routing layers M2 to M7 (signals and clock), M8 and M9 (power) as outlines, and the macros' and
# cells' M1, each in a colour of its own. The GDS layer numbers are ASAP7's (M1 19, M2 20, M3 30 ... M9 90).

import sys

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1600"))
for name in ("gds", "out"):
    if name not in globals():
        print(f"gds_picture: FAIL, -rd {name}=... is missing")
        sys.exit(1)

# layer number, name, colour, dither pattern (0 solid, 1 hollow, 5 sparse)
LAYERS = [
    (19, "M1", 0xB0B0B0, 0),
    (20, "M2", 0x3060D0, 0),
    (30, "M3", 0x30A050, 0),
    (40, "M4", 0xE09020, 0),
    (50, "M5", 0xB040B0, 0),
    (60, "M6", 0xD03030, 0),
    (70, "M7", 0x20B0C0, 0),
    (80, "M8", 0x606060, 1),
    (90, "M9", 0x303030, 1),
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
if top is None or top.dbbox().empty():
    print(f"gds_picture: FAIL, {gds} has no top cell with shapes")
    sys.exit(1)
view.clear_layers()
drawn = 0
for number, name, colour, pattern in LAYERS:
    if layout.find_layer(db.LayerInfo(number, 0)) is None:
        continue
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    node.transparent = pattern == 0
    view.insert_layer(view.end_layers(), node)
    drawn += 1
if drawn == 0:
    print(f"gds_picture: FAIL, {gds} has none of the routing layers")
    sys.exit(1)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(out, width, height)
print(f"gds_picture: {out} written, {width} x {height} pixels, {drawn} layers, "
      f"top cell {box.width():.1f} x {box.height():.1f} um")
