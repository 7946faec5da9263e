"""PNG of a routed GDS: klayout -zz -r scripts/gds_picture.py -rd gds=G -rd lyp=P -rd out=PNG [-rd width=W]"""

import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821

# Cell outlines and pin and label layers clutter the picture at this scale
hidden = {"100/0", "235/0"}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    source = node.source.split("@")[0]
    if source in hidden or source.endswith("/251") or source.endswith("/2"):
        node.visible = False
    iterator.next()

view.max_hier()
view.zoom_fit()
size = int(globals().get("width", "1200"))
box = view.active_cellview().cell.dbbox()
view.save_image(out, size, int(size * box.height() / box.width()))  # noqa: F821
print(f"gds_picture: {out}")
