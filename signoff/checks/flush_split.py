#!/usr/bin/env python3
import re
import sys

# Lines of the split bench that carry each situation's result and the case total
SUMMARY = re.compile(r"^split (.+)$")
TOTAL = re.compile(r"^gate flush split: (.+)$")
ERROR = re.compile(r"\bERROR\b")
BUILD_ERROR = re.compile(r"error|fatal", re.I)
SHOWN = 6


def main(label, status, log):
    try:
        with open(log, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        print(f"flush_split: FAIL {label}: {error}")
        sys.exit(1)

    summaries = [match.group(1) for match in map(SUMMARY.match, lines) if match]
    total = next((match.group(1) for match in map(TOTAL.match, lines) if match), None)
    errors = [line.strip() for line in lines if ERROR.search(line)]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

    if status != "0" or not passed:
        if not any(line.startswith("BENCH ") for line in lines):
            found = [line for line in lines if BUILD_ERROR.search(line)] or lines[-1:] or ["empty log"]
            reason = f"did not build or run (exit {status}): {found[0].strip()}"
        elif errors:
            failed = next((line.split()[2] for line in lines if line.startswith("BENCH FAIL")), str(len(errors)))
            reason = f"{failed} errors, first: {errors[0]}"
        else:
            reason = f"no BENCH PASS (exit {status})"
        print(f"flush_split: FAIL {label}: {reason}")
        for line in errors[1:SHOWN] + summaries:
            print(f"  {line}")
        sys.exit(1)

    # A pass needs the sweep itself: every situation reported, with no failed subset.
    if total is None or len(summaries) < 3:
        print(f"flush_split: FAIL {label}: the bench printed no sweep summary")
        sys.exit(1)
    print(f"flush_split: PASS {label}: {total}")
    for line in summaries:
        print(f"  {line}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: flush_split.py LABEL STATUS LOG")
    main(*sys.argv[1:])
