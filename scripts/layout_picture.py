"""PNG of a layout from an outline dump: klayout -zz -r scripts/layout_picture.py -rd shapes=S -rd out=P [-rd width=W]"""

import pya

STYLES = [
    # kind, fill, frame, dither pattern
    ("die", "#ffffff", "#000000", 1),
    ("blockage", "#d0d0d0", "#909090", 5),
    ("physical", "#e8e8e8", "#e8e8e8", 0),
    ("logic", "#4c78a8", "#4c78a8", 0),
    ("buffer", "#54a24b", "#54a24b", 0),
    ("flop", "#e45756", "#e45756", 0),
    ("clock_gate", "#b279a2", "#b279a2", 0),
    ("macro", "#f2cf5b", "#8c6d1f", 0),
    ("pin", "#000000", "#000000", 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}
for number, (kind, fill, frame, dither) in enumerate(STYLES):
    layers[kind] = layout.layer(number + 1, 0, kind)

with open(shapes) as dump:
    for line in dump:
        words = line.split()
        if len(words) != 5 or words[0] not in layers:
            raise SystemExit(f"layout_picture: can't read line: {line.strip()}")
        x0, y0, x1, y1 = (float(word) for word in words[1:])
        if words[0] == "pin":
            # pins are a fraction of a micron: draw them large enough to be seen
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            x0, y0, x1, y1 = cx - 0.15, cy - 0.6, cx + 0.15, cy + 0.6
        top.shapes(layers[words[0]]).insert(pya.DBox(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
for number, (kind, fill, frame, dither) in enumerate(STYLES):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
size = int(globals().get("width", "1200"))
box = top.dbbox()
view.save_image(out, size, int(size * box.height() / box.width()))
print(f"layout_picture: {out}")
