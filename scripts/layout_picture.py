# Layout picture from instance boxes
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd out=PNG [-rd width=1200]

import klayout.db as db
import klayout.lay as lay

width = int(globals().get("width", "1200"))

# Draw each kind of instance on a layer of its own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rotary_attention")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "tap", "macro"], 1)}
count = 0
with open(boxes) as lines:
    for line in lines:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(db.Box(*map(int, corners)))
        count += 1
print(f"layout_picture: {count} boxes from {boxes}")

# Colour the layers and save the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
styles = {"die": (0x000000, 1), "cell": (0x5b7fc0, 0), "tap": (0x9a9a9a, 0), "macro": (0xd08030, 0)}
for kind, (color, pattern) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(layers).index(kind) + 1}/0@{index + 1}"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = pattern
    if kind == "die":
        props.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
view.save_image(out, width, int(width * 2 / 3))
print(f"layout_picture: wrote {out}")
