# =============================================================================
# layout_image.py - placement picture from a box list, for klayout -zz
# =============================================================================

import pya

# klayout -zz -rd boxes=placement.txt -rd png=placed.png -rd width=900
#         -r layout_image.py
# Each line of the box list is a kind and a box in database units.
colors = {
    "die":   0x000000,
    "logic": 0x70b070,
    "flop":  0xe08030,
    "macro": 0x3050a0,
    "pin":   0xd02020,
}

picture = pya.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
layers = {kind: picture.layer(number + 1, 0) for number, kind in enumerate(colors)}

with open(boxes) as listing:
    for line in listing:
        kind, *corners = line.split()
        canvas.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
for kind, color in colors.items():
    info = picture.get_info(layers[kind])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

die = canvas.bbox_per_layer(layers["die"])
view.save_image(png, int(width), int(int(width) * die.height() / die.width()))
