#!/usr/bin/env python3
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
SPARE = re.compile(r"^spare_(\w+?)_(flop|nand2_\d|nor2_\d|inv_\d|aoi21|oai21|mux|xor2|buffer|tielo)$")
PHYSICAL = ("FILLER", "TAPCELL", "fakeram")


# CLUSTERS AND CELLS
# Positions are cell origins in um; a cluster's centre is the mean of its cells'.
def read(path):
    units = 1000
    clusters = collections.defaultdict(list)
    cells = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            spare = SPARE.match(name)
            if spare:
                clusters[spare.group(1)].append((x, y))
            elif not master.startswith(PHYSICAL):
                cells.append((name, x, y))
    return clusters, cells


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: spare_reach.py DEF")
    clusters, cells = read(sys.argv[1])
    if not clusters or not cells:
        sys.exit(f"spare_reach: no spare clusters or no cells in {sys.argv[1]}")
    centres = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for name, points in clusters.items()}
    reach = sorted(min(abs(x - cx) + abs(y - cy) for cx, cy in centres.values()) for _, x, y in cells)
    count = len(reach)
    print(f"spare_reach: {len(centres)} clusters, {sum(len(p) for p in clusters.values())} spare cells, {count} other cells")
    print(f"spare_reach: distance to the nearest cluster, max {reach[-1]:.1f} um, 99% within {reach[int(0.99 * count)]:.1f} um, "
          f"90% within {reach[int(0.9 * count)]:.1f} um, {sum(d > 50.0 for d in reach)} cells beyond 50 um")
    for name in ("u_core_gate.u_icg",):
        for cell, x, y in cells:
            if cell == name:
                nearest = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
                print(f"spare_reach: {name} at {x:.1f} {y:.1f} um, nearest cluster {nearest[1]} at {nearest[0]:.1f} um")


if __name__ == "__main__":
    main()
