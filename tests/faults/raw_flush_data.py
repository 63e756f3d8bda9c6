# Deliberate test bug: feeds one register's data pin from the raw lane flush in a netlist.
import os
import re
import sys

netlist, register, first_stage = sys.argv[1:4]
with open(netlist) as handle:
    text = handle.read()


def instance(name):
    pattern = re.compile(rf"^\s*\w+\s+\\{re.escape(name)}\$_\w+\s*\((.*?)\);", re.M | re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"raw_flush_data: {len(found)} registers named {name} in {netlist}")
    return found[0]


# The first stage of the reader's flush synchronizer takes the raw flush at D.
flush = re.search(r"\.D\(\s*(\S+)\s*\)", instance(first_stage).group(1)).group(1)

target = instance(register)
body, count = re.subn(r"\.D\(\s*\S+\s*\)", f".D({flush})", target.group(1))
if count != 1:
    sys.exit(f"raw_flush_data: {register} has {count} D pins")
text = text[:target.start(1)] + body + text[target.end(1):]

# Written beside the netlist and renamed, so that a linked copy keeps its original.
with open(netlist + ".tmp", "w") as handle:
    handle.write(text)
os.replace(netlist + ".tmp", netlist)
print(f"raw_flush_data: {register} takes {flush}, the D of {first_stage}")
