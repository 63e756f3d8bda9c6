# Deliberate test bug: widens a floorplan's die and its east rows, as a wrong outline width would.
import os
import re
import sys

def_file, microns = sys.argv[1], float(sys.argv[2])
with open(def_file) as handle:
    text = handle.read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
extra = round(microns * units)

# DIE
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
x0, y0, x1, y1 = map(int, die.groups())
text = text.replace(die.group(0), f"DIEAREA ( {x0} {y0} ) ( {x1 + extra} {y1} ) ;", 1)

# ROWS
# Only the segments that end at the east edge of the core grow.
row = re.compile(r"^(ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO )(\d+)( BY 1 STEP (\d+) 0 ;)", re.M)
rows = [(match, int(match.group(2)) + int(match.group(3)) * int(match.group(5))) for match in row.finditer(text)]
east = max(end for _, end in rows)
widened = 0

def grow(match):
    global widened
    sites, step = int(match.group(3)), int(match.group(5))
    if int(match.group(2)) + sites * step != east:
        return match.group(0)
    widened += 1
    return f"{match.group(1)}{sites + extra // step}{match.group(4)}"

text = row.sub(grow, text)

with open(def_file + ".tmp", "w") as handle:
    handle.write(text)
os.replace(def_file + ".tmp", def_file)
print(f"widen_die: die {(x1 - x0) / units:.2f} to {(x1 - x0 + extra) / units:.2f} um wide, {widened} rows widened")
