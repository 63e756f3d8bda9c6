# Deliberate test bug: maps every cell of one threshold flavour to another in a netlist.
import os
import re
import sys

netlist, old, new = sys.argv[1:4]
with open(netlist) as handle:
    text = handle.read()

# Physical cells keep their flavour, so that only logic moves.
pattern = re.compile(rf"^(\s*(?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_){old}(\s)", re.M)
text, swapped = pattern.subn(rf"\g<1>{new}\g<2>", text)
if swapped == 0:
    sys.exit(f"swap_threshold: no {old} cells in {netlist}")

# Written beside the netlist and renamed, so that a linked copy keeps its original.
with open(netlist + ".tmp", "w") as handle:
    handle.write(text)
os.replace(netlist + ".tmp", netlist)
print(f"swap_threshold: {swapped} cells moved from {old} to {new}")
