#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 25.0
# Taps, fill and decaps carry no logic and would dilute the share.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST")
    try:
        with open(sys.argv[1]) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt_share: FAIL {error}")
        sys.exit(1)

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    for master, flavour in re.findall(r"^\s*(\w+)_ASAP7_75t_(\w+)\s+\S+\s*\(", text, re.M):
        if PHYSICAL.match(master):
            physical += 1
        elif flavour in counts:
            counts[flavour] += 1
        else:
            print(f"slvt_share: FAIL unknown threshold flavour {flavour} on {master}")
            sys.exit(1)
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells in {sys.argv[1]}")
        sys.exit(1)

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, "
          f"{physical} physical cells left out")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > LIMIT_PCT:
        print(f"slvt_share: FAIL {share:.2f}% of cells are SLVT, over {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print("slvt_share: pass")


if __name__ == "__main__":
    main()
