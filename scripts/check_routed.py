#!/usr/bin/env python3
# Routed slack and router violations against the pending list

import re
import sys
from pathlib import Path


def read_items(summary, route_log):
    text = summary.read_text()
    setup = re.search(r"^setup at ss: worst (-?[0-9.]+) ps", text, re.M)
    hold = re.search(r"^hold at ff: worst (-?[0-9.]+) ps", text, re.M)
    drc = re.search(r"router violations (\d+)", route_log.read_text())
    if not setup or not hold or not drc:
        return None
    return [
        ("routed_setup_slack", float(setup.group(1)), "setup at SS", "ps"),
        ("routed_hold_slack", float(hold.group(1)), "hold at FF", "ps"),
        ("routed_drc", -float(drc.group(1)), "router violations (negated)", ""),
    ]


def main():
    if len(sys.argv) != 4:
        print("usage: check_routed.py FINAL_SUMMARY ROUTE_LOG PENDING_FILE")
        return 2
    summary, route_log, pending = (Path(name) for name in sys.argv[1:])
    for path in (summary, route_log):
        if not path.exists():
            print(f"FAIL no file {path}")
            return 1
    items = read_items(summary, route_log)
    if items is None:
        print(f"FAIL no setup, hold or router violation figure in {summary} and {route_log}")
        return 1
    rows = set()
    if pending.exists():
        rows = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}

    # Accept a miss only where the pending list names it, and a row only where something misses
    failures = 0
    for key, value, label, unit in items:
        value = value + 0.0
        listed = key in rows
        if value >= 0 and listed:
            print(f"FAIL {key}: {label} {value:g} {unit} is met, so its pending row must be removed")
            failures += 1
        elif value >= 0:
            print(f"pass {key}: {label} {value:g} {unit}")
        elif listed:
            print(f"pass {key}: {label} {value:g} {unit}, listed in {pending}")
        else:
            print(f"FAIL {key}: {label} {value:g} {unit}, and {pending} has no row for it")
            failures += 1
    print(f"routed check: {len(items) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
