# Deliberate test bug: feeds one scan flop's SI from its predecessor's SI, as a restitch that skips a flop would.
import os
import re
import sys

netlist = sys.argv[1]
with open(netlist) as handle:
    text = handle.read()

# SCAN FLOPS
flop = re.compile(r"^\s*SDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
flops = {}
for match in flop.finditer(text):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    si = re.search(r"\.SI\([^()]*\)", match.group(2))
    # Unused spare flops leave QN open.
    if not pins.get("QN", "").strip() or si is None:
        continue
    flops[match.group(1)] = (pins["QN"].strip(), pins["SI"].strip(), match.start(2) + si.start(), match.start(2) + si.end())

by_scan_input = {}
for name, (_, si, _, _) in flops.items():
    by_scan_input.setdefault(si, []).append(name)

# The first flop whose output feeds exactly one scan input directly.
for first, (qn, si, _, _) in flops.items():
    following = by_scan_input.get(qn, [])
    if len(following) == 1:
        second = following[0]
        break
else:
    sys.exit(f"skip_scan_flop: no flop in {netlist} feeds a scan input directly")

start, end = flops[second][2:]
text = text[:start] + f".SI({si})" + text[end:]

with open(netlist + ".tmp", "w") as handle:
    handle.write(text)
os.replace(netlist + ".tmp", netlist)
print(f"skip_scan_flop: {second.strip()} now shifts from the scan input of {first.strip()}")
