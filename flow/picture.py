import os

import pya

platform = os.environ["PLATFORM_DIR"]

# Routing layers M2 to M7 and the outlines; supply straps, cell layers and
# labels stay hidden, so the picture shows the macros and the wiring.
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70)} | {(100, 0), (235, 0)}

view = pya.LayoutView()
view.load_layout(gds_file, 0)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 720)
print(f"picture: {png_file}")
