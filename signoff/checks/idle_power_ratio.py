#!/usr/bin/env python3
import json
import re
import sys

LIMIT_PCT = 15.0
LEAST_ANNOTATED_PCT = 95.0
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}


def fail(text):
    print(f"idle_power_ratio: FAIL {text}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# WINDOW
# Prints a window's start in ps, as the simulator counts its activity from
# there, and its end in ns, where the run is closed.
def window(name, workload_log):
    text = read(workload_log)
    figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)\s*$", text, re.M))
    start_name, end_name = WINDOWS[name]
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


def ratio(folder):
    power = {}
    for name in WINDOWS:
        cells, macros, share = standard_cell_power(f"{folder}/{name}.json", f"{folder}/{name}_power.log")
        power[name] = cells
        print(f"idle_power_ratio: {name} window, standard cells {cells * 1e3:.3f} mW, "
              f"SRAMs {macros * 1e3:.3f} mW, {share:.1f}% of pins annotated")
    if power["load"] <= 0:
        fail("no standard-cell power under load")
    percent = 100.0 * power["idle"] / power["load"]
    print(f"FIGURE idle_power_pct {percent:.2f}")

    # The activity is only the workload's while the workload passes.
    workload = read(f"{folder}/workload.log")
    if not re.search(r"^BENCH PASS\s*$", workload, re.M):
        fail(f"the workload failed on this netlist (see {folder}/workload.log), so its activity is not trusted")
    if percent > LIMIT_PCT:
        fail(f"idle power is {percent:.2f}% of the power under load, over {LIMIT_PCT:.0f}%")
    print("idle_power_ratio: pass")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "window" and sys.argv[2] in WINDOWS:
        window(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "ratio":
        ratio(sys.argv[2])
    else:
        sys.exit("usage: idle_power_ratio.py window load|idle WORKLOAD_LOG | ratio FOLDER")


if __name__ == "__main__":
    main()
