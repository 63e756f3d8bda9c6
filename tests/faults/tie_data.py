# Deliberate test bug: ties the data pin of one register low in a netlist.
import os
import re
import sys

netlist, register = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

pattern = re.compile(rf"^\s*\w+\s+\\{re.escape(register)}\$_\w+\s*\((.*?)\);", re.M | re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"tie_data: {len(found)} registers named {register} in {netlist}")
body, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(1'b0)", found[0].group(1))
if count != 1:
    sys.exit(f"tie_data: {register} has {count} D pins")
text = text[:found[0].start(1)] + body + text[found[0].end(1):]

with open(netlist + ".tmp", "w") as handle:
    handle.write(text)
os.replace(netlist + ".tmp", netlist)
print(f"tie_data: {register} data tied low")
