import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()

# TECHNOLOGY
# The platform's technology file carries the layer map for DEF shapes. Its
# LEF paths are relative, so the LEF files are named here in full.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
)
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Standard cells take their drawn layout from the platform's GDS. The SRAMs
# have none, so they stay empty cells that the checks treat as black boxes.
libraries = []
for flavour in ("R", "L", "SL"):
    library = pya.Layout()
    library.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))
    libraries.append(library)
lefdef.macro_layouts = libraries

# MERGE
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if cell.name in macros:
        cell.clear()
    elif not any(library.has_cell(cell.name) for library in libraries):
        missing.append(cell.name)
if missing:
    print("no layout for: " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(gds_file)
print(f"gds: {gds_file}, top cell {top.name}, {layout.cells()} cells")
