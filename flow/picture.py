import os
import pya

CLASSES = [
    ("die", "#ffffff", "#000000"),
    ("macro", "#a0a0a0", "#505050"),
    ("logic", "#43a047", "#43a047"),
    ("buffer", "#ffb300", "#ffb300"),
    ("flop", "#1e64c8", "#1e64c8"),
    ("clock gate", "#e53935", "#e53935"),
    ("tap", "#c8c8c8", "#c8c8c8"),
]


def kind(master):
    if master == "die":
        return "die"
    if master.startswith("fakeram"):
        return "macro"
    if master.startswith(("SDF", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith(("BUF", "INV")):
        return "buffer"
    if master.startswith("TAPCELL"):
        return "tap"
    return "logic"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(CLASSES)}
for line in open(os.environ["BOXES"]):
    master, x0, y0, x1, y1 = line.split()
    top.shapes(layers[kind(master)]).insert(pya.Box(int(x0), int(y0), int(x1), int(y1)))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for index, (name, fill, frame) in enumerate(CLASSES):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if name == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 430)
