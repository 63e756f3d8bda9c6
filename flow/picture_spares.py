import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]

# LAYOUT
# The placed DEF with the cell and macro abstracts, drawn as outlines.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    os.path.join(platform, "lef", name) for name in os.listdir(os.path.join(platform, "lef"))
    if re.match(r"asap7sc7p5t_28_\w+_1x_220121a\.lef$", name) or re.match(r"fakeram", name))
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# SPARE CLUSTERS
# A box 3 um wider than each cluster on a layer of its own, so that the small
# clusters stand out at the picture's scale.
clusters = {}
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*- spare_(\w+?)_(flop|nand2_\d|nor2_\d|inv_\d|aoi21|oai21|mux|xor2|buffer|tielo) \S+ .*\( (\d+) (\d+) \)", line)
        if match:
            x, y = int(match.group(3)), int(match.group(4))
            box = clusters.get(match.group(1))
            clusters[match.group(1)] = (x, y, x, y) if box is None else (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))
marker = layout.layer(1001, 0)
label = layout.layer(1002, 0)
for name, (x0, y0, x1, y1) in clusters.items():
    grow = round(3.0 / layout.dbu)
    top.shapes(marker).insert(pya.Box(x0 - grow, y0 - grow, x1 + round(1.4 / layout.dbu) + grow, y1 + round(0.27 / layout.dbu) + grow))
    top.shapes(label).insert(pya.Text(name, x0, y1 + round(4.0 / layout.dbu)))

# PICTURE
# A flat copy with the merged cell outlines, the macros, the lane fences,
# the markers and the labels.
flat = pya.Layout()
flat.dbu = layout.dbu
cell = flat.create_cell(top.name)
macros = pya.Region()
sizes = {}
for path in config.lef_files:
    with open(path) as handle:
        for name, width, height in re.findall(r"MACRO (fakeram\w+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S):
            sizes[name] = (float(width), float(height))
with open(def_file) as handle:
    for line in handle:
        match = re.match(r"\s*- \S+ (fakeram\w+) .*\( (\d+) (\d+) \) (\w+)", line)
        if match:
            width, height = sizes[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) * 0.001 / layout.dbu, int(match.group(3)) * 0.001 / layout.dbu
            macros.insert(pya.Box(round(x), round(y), round(x + width / layout.dbu), round(y + height / layout.dbu)))
outline = pya.Region(top.begin_shapes_rec(layout.layer(1000, 0))).merged() - macros
cell.shapes(flat.layer(1000, 0)).insert(outline)
cell.shapes(flat.layer(1003, 0)).insert(macros)
cell.shapes(flat.layer(1004, 0)).insert(pya.Region(top.begin_shapes_rec(layout.layer(32, 0))))
cell.shapes(flat.layer(1001, 0)).insert(pya.Region(top.begin_shapes_rec(marker)))
cell.shapes(flat.layer(1002, 0)).insert(top.shapes(label))
flat_file = png_file + ".oas"
flat.write(flat_file)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0")
view.load_layout(flat_file, True)
layers = view.begin_layers()
colors = {1000: (0xd8d8d8, 0), 1001: (0xe00000, 0), 1002: (0x000080, 1), 1003: (0x707070, 0), 1004: (0x0060c0, 1)}
while not layers.at_end():
    node = layers.current()
    color, dither = colors[node.source_layer]
    node.frame_color = color
    node.fill_color = color
    node.dither_pattern = dither
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, 720)
os.remove(flat_file)
print(f"picture: {len(clusters)} spare clusters and {macros.count()} macros in {png_file}")
