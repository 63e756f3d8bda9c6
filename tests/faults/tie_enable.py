# Deliberate test bug: ties the enable of one clock gate high in a netlist.
import os
import re
import sys

netlist, instance = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

name = re.escape("\\" + instance if not instance.startswith("\\") else instance)
statement = re.search(rf"^\s*\w+\s+{name}\s*\((.*?)\);", text, re.M | re.S)
if not statement:
    sys.exit(f"tie_enable: no instance {instance}")
body, count = re.subn(r"\.ENA\([^()]*\)", ".ENA(1'b1)", statement.group(1))
if count != 1:
    sys.exit(f"tie_enable: {instance} has {count} ENA pins")
text = text[:statement.start(1)] + body + text[statement.end(1):]

with open(netlist + ".tmp", "w") as handle:
    handle.write(text)
os.replace(netlist + ".tmp", netlist)
print(f"tie_enable: {instance} enable tied high")
