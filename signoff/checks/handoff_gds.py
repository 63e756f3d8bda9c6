import sys

import pya

DIE_UM = (255.80, 183.33)
TOLERANCE_UM = 0.005

layout = pya.Layout()
layout.read(gds_file)
tops = [cell for cell in layout.top_cells()]
failures = []
if len(tops) != 1 or tops[0].name != design:
    failures.append(f"top cells {[cell.name for cell in tops]}, not {design} alone")
else:
    box = tops[0].dbbox()
    print(f"FIGURE handoff_gds_size_um {box.width():.3f} {box.height():.3f}")
    if abs(box.width() - DIE_UM[0]) > TOLERANCE_UM or abs(box.height() - DIE_UM[1]) > TOLERANCE_UM:
        failures.append(f"outline {box.width():.3f} x {box.height():.3f} um, die {DIE_UM[0]} x {DIE_UM[1]} um")
    if box.left != 0 or box.bottom != 0:
        failures.append(f"outline starts at {box.left}, {box.bottom}, not at the origin")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"handoff_gds: {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")
for failure in failures:
    print(f"handoff_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("handoff_gds: pass")
