# Layout picture from instance boxes and clock wires
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd out=PNG [-rd width=1600]

import sys

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1600"))
for name in ("boxes", "out"):
    if name not in globals():
        print(f"layout_picture: FAIL, -rd {name}=... is missing")
        sys.exit(1)

# kind, colour, dither pattern (0 solid, 1 hollow), frame width; drawn in this order, the last on top
STYLES = [
    ("die", 0x000000, 1, 1),
    ("cell", 0xc8d4ea, 0, 0),
    ("tap", 0xb0b0b0, 0, 0),
    ("macro", 0xe0a060, 0, 1),
    ("power", 0x808080, 1, 1),
    ("clock", 0xf0a0a0, 0, 0),
    ("clock_cell", 0x000000, 0, 0),
    ("trunk", 0xc00000, 0, 3),
]

# Draw each kind on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rotary_attention")
layers = {kind: layout.layer(number, 0) for number, (kind, *_) in enumerate(STYLES, 1)}
counts = dict.fromkeys(layers, 0)
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        if kind not in layers or len(corners) != 4:
            print(f"layout_picture: FAIL, unreadable line: {line.strip()}")
            sys.exit(1)
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
        counts[kind] += 1
print("layout_picture: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()))
if not counts["cell"] or not counts["macro"]:
    print("layout_picture: FAIL, no cells or no macros")
    sys.exit(1)

# Colour the layers and save the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (kind, color, pattern, frame) in enumerate(STYLES, 1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@{index + 1}"
    props.fill_color = 0xffffff if kind == "die" else color
    props.frame_color = color
    props.dither_pattern = pattern
    props.width = frame
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(out, width, int(width * 2 / 3))
print(f"layout_picture: wrote {out}")
