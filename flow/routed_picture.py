import os
import pya

# Signal metals by GDS layer; M8 and M9 carry only the power mesh and would hide the rest.
SHOWN = [(20, "#1e64c8"), (30, "#43a047"), (40, "#e53935"), (50, "#ffb300"), (60, "#8e24aa"), (70, "#00897b")]

view = pya.LayoutView()
view.load_layout(os.environ["GDS"], False)
view.max_hier()
view.clear_layers()
for number, colour in SHOWN:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.zoom_fit()
view.save_image(os.environ["PNG"], 1600, 430)
