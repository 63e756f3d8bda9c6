#!/usr/bin/env python3
import json
import re
import sys
from collections import defaultdict

LIMIT_PCT = 15.0
LEAST_ANNOTATED_PCT = 95.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
LANES = range(4)
DOMAINS = ["core", "lane0", "lane1", "lane2", "lane3", "mgmt", "scan"]
LEVELS = ["above gates", "gates", "below gates"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# The groups' sum may differ from the report's total by rounding only.
SUM_TOLERANCE_PCT = 0.5


def fail(text):
    print(f"idle_power_ratio: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# HELD WINDOWS
# A lane's held window is the idle window of the workload run with that lane
# held in reset, named held_lane0 to held_lane3.
def held_window(lane):
    return f"held_lane{lane}"


def window_names(name):
    found = re.fullmatch(r"held_lane(\d)", name)
    if found and int(found.group(1)) in LANES:
        return WINDOWS["idle"]
    if name in WINDOWS:
        return WINDOWS[name]
    fail(f"no window is named {name}")


def parse_lanes(arguments):
    lanes = []
    for argument in arguments:
        if not argument.isdigit() or int(argument) not in LANES or int(argument) in lanes:
            fail(f"{argument} is not a lane, or is given twice")
        lanes.append(int(argument))
    if not lanes:
        fail("no lane to hold in reset")
    return lanes


# WINDOW
# Prints a window's start in ps, as the simulator counts its activity from
# there, and its end in ns, where the run is closed.
def window(name, workload_log):
    text = read(workload_log)
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)\s*$", text, re.M))
    start_name, end_name = window_names(name)
    if start_name not in figures or end_name not in figures:
        fail(f"the workload run printed no {start_name} or {end_name} (see {workload_log})")
    start = float(figures[start_name])
    end = float(figures[end_name])
    if not 0 < start < end:
        fail(f"{name} window {start} ns to {end} ns")
    print(f"{round(start * 1000)} {end}")


# RATIO
def standard_cell_power(power_json, power_log):
    report = json.loads(read(power_json))
    text = read(power_log)
    annotated = re.search(r"^\s*saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        fail(f"no activity annotation summary in {power_log}")
    total = int(annotated.group(1)) + int(unannotated.group(1))
    share = 100.0 * int(annotated.group(1)) / total if total else 0.0
    if share < LEAST_ANNOTATED_PCT:
        fail(f"{power_log}: only {share:.1f}% of pins take their activity from the simulation")
    groups = {name: report[name]["total"] for name in ("Total", "Macro", "Pad")}
    return groups["Total"] - groups["Macro"] - groups["Pad"], groups["Macro"], share


# HELD RUNS
# Each held run must name the lane it was asked to hold. The plusarg must
# change nothing before the idle window, so every run gives the same load window.
def check_held_run(folder, lane):
    log = f"{folder}/workload_{held_window(lane)}.log"
    text = read(log)
    found = re.search(r"^workload: lane (\d) held in reset through the idle window\s*$", text, re.M)
    if not found or int(found.group(1)) != lane:
        fail(f"the run for lane {lane} did not hold that lane in reset (see {log})")
    normal = read(f"{folder}/workload.log")
    for name in WINDOWS["load"]:
        pattern = rf"^FIGURE {name} ([-\d.]+)\s*$"
        first, second = re.search(pattern, normal, re.M), re.search(pattern, text, re.M)
        if not first or not second or first.group(1) != second.group(1):
            fail(f"the {name} of the run with lane {lane} held differs from the normal run's")


def ratio(folder, lanes):
    power = {}
    for name in list(WINDOWS) + [held_window(lane) for lane in lanes]:
        cells, macros, share = standard_cell_power(f"{folder}/{name}.json", f"{folder}/{name}_power.log")
        power[name] = cells
        print(f"idle_power_ratio: {name} window, standard cells {cells * 1e3:.3f} mW, "
              f"SRAMs {macros * 1e3:.3f} mW, {share:.1f}% of pins annotated")
    if power["load"] <= 0:
        fail("no standard-cell power under load")
    for lane in lanes:
        check_held_run(folder, lane)
    percent = 100.0 * power["idle"] / power["load"]
    held = {lane: 100.0 * power[held_window(lane)] / power["load"] for lane in lanes}
    print(f"FIGURE idle_power_pct {percent:.2f}")
    for lane in lanes:
        print(f"FIGURE idle_power_lane{lane}_reset_pct {held[lane]:.2f}")
    print(f"FIGURE idle_power_lane_reset_pct {max(held.values()):.2f}")
    each = ", ".join(f"lane {lane} {held[lane]:.2f}%" for lane in lanes)
    print(f"idle_power_ratio: idle {percent:.2f}%, idle with one lane held in reset: {each}, "
          f"limit {LIMIT_PCT:.0f}%")

    # The activity is only the workload's while the workload passes.
    faults = []
    for log in ["workload"] + [f"workload_{held_window(lane)}" for lane in lanes]:
        if not re.search(r"^BENCH PASS\s*$", read(f"{folder}/{log}.log"), re.M):
            faults.append(f"the workload failed on this netlist (see {folder}/{log}.log), so its activity is not trusted")
    if percent > LIMIT_PCT:
        faults.append(f"idle power is {percent:.2f}% of the power under load, over {LIMIT_PCT:.0f}%")
    for lane in lanes:
        if held[lane] > LIMIT_PCT:
            faults.append(f"idle power with lane {lane} held in reset is {held[lane]:.2f}% of the power under load, "
                          f"over {LIMIT_PCT:.0f}%")
    for fault in faults:
        print(f"idle_power_ratio: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("idle_power_ratio: pass")


# BREAKDOWN
# A register's unit is its RTL instance path, with the four lanes taken
# together and the reset synchronizers in one row.
def register_unit(name):
    parts = name.split(".")[:-1]
    if not parts:
        return "top level"
    if re.match(r"g_lane_reset\[\d+\]$", parts[0]) or parts[0] in ("u_core_reset", "u_mgmt_reset"):
        return "reset synchronizers"
    if re.match(r"g_lane\[\d+\]$", parts[0]) and len(parts) > 1:
        if parts[1] == "u_rx" and len(parts) > 2 and parts[2] == "u_fifo":
            return "g_lane[*].u_rx.u_fifo"
        return f"g_lane[*].{parts[1]}"
    if parts[0] == "u_store" and len(parts) > 1:
        return f"u_store.{parts[1]}"
    return parts[0]


def read_groups(path):
    groups = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: unparsed line")
        name, group, flavour, domain, level = fields
        groups[name.replace("\\", "")] = (group, flavour, domain, level)
    if not groups:
        fail(f"{path} lists no cells")
    return groups


def group_rows(group, name):
    if group.startswith("clock "):
        return ["clock", group[len("clock "):]]
    if group == "registers":
        return ["registers", register_unit(name)]
    return [group, group]


def breakdown(folder, lanes):
    groups = read_groups(f"{folder}/groups.tsv")
    table = {}
    for window_name in list(WINDOWS) + [held_window(lane) for lane in lanes]:
        report = json.loads(read(f"{folder}/{window_name}.json"))
        cells = json.loads(read(f"{folder}/{window_name}_cells.json"))
        rows = defaultdict(lambda: {"cells": 0, "dynamic": 0.0, "leakage": 0.0, "free": 0})
        leakage = defaultdict(lambda: {"cells": 0, "leakage": 0.0, "clock": 0.0})
        seen = set()
        for cell in cells:
            name = cell["name"].replace("\\", "")
            if name not in groups:
                fail(f"{name} has no group in {folder}/groups.tsv")
            seen.add(name)
            group, flavour, domain, level = groups[name]
            kind, row = group_rows(group, name)
            entry = rows[(kind, row)]
            entry["cells"] += 1
            entry["dynamic"] += cell["internal"] + cell["switching"]
            entry["leakage"] += cell["leakage"]
            if kind == "registers" and level == "above":
                entry["free"] += 1
            if kind != "sram":
                if flavour not in FLAVOURS:
                    fail(f"{name}: unknown threshold flavour {flavour}")
                leakage[flavour]["cells"] += 1
                leakage[flavour]["leakage"] += cell["leakage"]
                if kind == "clock":
                    leakage[flavour]["clock"] += cell["leakage"]
        missing = set(groups) - seen
        if missing:
            fail(f"{len(missing)} grouped cells have no power in {window_name}, such as {sorted(missing)[0]}")
        cell_sum = sum(e["dynamic"] + e["leakage"] for (kind, _), e in rows.items() if kind != "sram")
        reported = report["Total"]["total"] - report["Macro"]["total"] - report["Pad"]["total"]
        if abs(cell_sum - reported) > SUM_TOLERANCE_PCT / 100 * reported:
            fail(f"{window_name}: groups add up to {cell_sum * 1e3:.3f} mW against the report's {reported * 1e3:.3f} mW")
        table[window_name] = {"rows": rows, "leakage": leakage, "cells": cell_sum, "reported": reported,
                              "sram": report["Macro"]["total"],
                              "sram_leakage": report["Macro"]["leakage"]}
    return table


def row_order(table):
    keys = set(table["load"]["rows"]) | set(table["idle"]["rows"])
    order = []
    for domain in DOMAINS:
        for level in LEVELS:
            if ("clock", f"{domain} {level}") in keys:
                order.append(("clock", f"{domain} {level}"))
    units = [key for key in keys if key[0] == "registers"]
    units.sort(key=lambda key: -table["idle"]["rows"][key]["dynamic"] - table["idle"]["rows"][key]["leakage"])
    order += units
    order += [key for key in (("hold buffers", "hold buffers"), ("spare cells", "spare cells"), ("logic", "logic"))
              if key in keys]
    return order


def row_label(key):
    kind, row = key
    if kind == "clock":
        return f"clock tree, {row}"
    if kind == "registers":
        return f"registers, {row}"
    return row


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def breakdown_tables(table):
    uw = lambda watts: f"{watts * 1e6:.1f}"
    load, idle = table["load"], table["idle"]
    rows = []
    for key in row_order(table):
        entry_load = load["rows"].get(key, {"cells": 0, "dynamic": 0.0, "leakage": 0.0, "free": 0})
        entry_idle = idle["rows"].get(key, {"cells": 0, "dynamic": 0.0, "leakage": 0.0, "free": 0})
        idle_total = entry_idle["dynamic"] + entry_idle["leakage"]
        free = entry_idle["free"] if key[0] == "registers" else ""
        rows.append([row_label(key), entry_idle["cells"], free,
                     uw(entry_load["dynamic"] + entry_load["leakage"]), uw(entry_idle["dynamic"]),
                     uw(entry_idle["leakage"]), uw(idle_total), f"{100 * idle_total / idle['cells']:.1f}"])
    rows.append(["standard cells", sum(e["cells"] for k, e in idle["rows"].items() if k[0] != "sram"), "",
                 uw(load["cells"]), uw(sum(e["dynamic"] for k, e in idle["rows"].items() if k[0] != "sram")),
                 uw(sum(e["leakage"] for k, e in idle["rows"].items() if k[0] != "sram")), uw(idle["cells"]),
                 "100.0"])
    groups = rst_table(["Group", "Cells", "Free", "Load uW", "Idle dynamic uW", "Idle leakage uW", "Idle uW",
                        "Idle share %"], rows)

    flavour_rows = []
    for flavour, label in FLAVOURS.items():
        entry_load = load["leakage"].get(flavour, {"cells": 0, "leakage": 0.0, "clock": 0.0})
        entry_idle = idle["leakage"].get(flavour, {"cells": 0, "leakage": 0.0, "clock": 0.0})
        flavour_rows.append([label, entry_idle["cells"], uw(entry_load["leakage"]), uw(entry_idle["leakage"]),
                             uw(entry_idle["clock"])])
    flavours = rst_table(["Threshold", "Cells", "Load leakage uW", "Idle leakage uW", "Idle, clock networks uW"],
                         flavour_rows)
    return groups, flavours


# A held window's tables are those of the idle window with the held window in its place.
def held_table(table, lane):
    return {"load": table["load"], "idle": table[held_window(lane)]}


def print_breakdown(folder, run, commit, lanes):
    table = breakdown(folder, lanes)
    groups, flavours = breakdown_tables(table)
    text = (f"Generated by signoff/checks/idle_power_ratio.py from the layout of {run} "
            f"(commit {commit}), at the slow corner (SS).\n\n{groups}\n\n{flavours}\n")
    for lane in lanes:
        check_held_run(folder, lane)
        held_groups, held_flavours = breakdown_tables(held_table(table, lane))
        text += f"\nIdle window with lane {lane} held in reset:\n\n{held_groups}\n\n{held_flavours}\n"
    with open(f"{folder}/breakdown.rst", "w") as handle:
        handle.write(text)
    print(text, end="")
    labels = [("idle", "idle")] + [(held_window(lane), f"idle with lane {lane} held in reset") for lane in lanes]
    for name, label in labels:
        ratio_pct = 100.0 * table[name]["cells"] / table["load"]["cells"]
        print(f"idle_power_ratio: groups add up to {table['load']['cells'] * 1e3:.3f} mW under load and "
              f"{table[name]['cells'] * 1e3:.3f} mW {label} ({ratio_pct:.2f}%)")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "window":
        window(sys.argv[2], sys.argv[3])
    elif len(sys.argv) >= 3 and sys.argv[1] == "ratio":
        ratio(sys.argv[2], parse_lanes(sys.argv[3:]))
    elif len(sys.argv) >= 5 and sys.argv[1] == "breakdown":
        print_breakdown(*sys.argv[2:5], parse_lanes(sys.argv[5:]))
    else:
        sys.exit("usage: idle_power_ratio.py window load|idle|held_laneN WORKLOAD_LOG | ratio FOLDER LANE... | "
                 "breakdown FOLDER RUN COMMIT LANE...")


if __name__ == "__main__":
    main()
