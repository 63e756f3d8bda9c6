#!/usr/bin/env python3
import re
import sys

# The gate bench binds its probe to ICGx1, the cell of the RTL wrapper. A layout
# resizes the clock gates, so a netlist run binds it to every clock gate
# master that the netlist uses.
GATE_CELL = re.compile(r"^\s*(ICG\w+)\s", re.M)
RTL_GATE_CELL = "ICGx1_ASAP7_75t_R"

# Lines of the gate bench that carry the case's counts
FIGURE = re.compile(r"^gate (.+)$")
ERROR = re.compile(r"\bERROR\b")
BUILD_ERROR = re.compile(r"error|fatal", re.I)


def binds(netlist, out):
    with open(netlist) as handle:
        cells = sorted(set(GATE_CELL.findall(handle.read())) - {RTL_GATE_CELL})
    with open(out, "w") as handle:
        handle.write("module arb_gate_binds;\n")
        for cell in cells:
            handle.write(f"  bind {cell} arb_gate_probe u_gate_probe (.ENA(ENA), .GCLK(GCLK));\n")
        handle.write("endmodule\n")
    print(f"lane_reset_gate: probe bound to {', '.join(cells) or 'no other cell'}")


def judge(label, status, log):
    try:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"lane_reset_gate: FAIL {label}: {error}")
        sys.exit(1)

    figures = [match.group(1) for match in map(FIGURE.match, lines) if match]
    errors = [line for line in lines if ERROR.search(line)]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    cycles = next((line.split()[-1] for line in lines if line.startswith("FIGURE cycles")), None)

    # A run that stops before the bench's last line has no figures worth reading, so the last line says why.
    if status != "0" or not passed:
        if not any(line.startswith("BENCH ") for line in lines):
            found = [line for line in lines if BUILD_ERROR.search(line)] or lines[-1:] or ["empty log"]
            reason = f"did not build or run (exit {status}): {found[0].strip()}"
        elif errors:
            reason = f"{len(errors)} errors, first: {errors[0].strip()}"
        else:
            reason = f"no BENCH PASS (exit {status})"
        print("; ".join([f"lane_reset_gate: FAIL {label}: {reason}"] + figures))
        sys.exit(1)

    if not figures:
        print(f"lane_reset_gate: FAIL {label}: the bench printed no gate counts")
        sys.exit(1)
    print("; ".join([f"lane_reset_gate: PASS {label}: {cycles} core cycles"] + figures))


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "binds":
        binds(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 5 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        sys.exit("usage: lane_reset_gate.py binds NETLIST OUT | judge LABEL STATUS LOG")
