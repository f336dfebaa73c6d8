#!/usr/bin/env python3
# Routed slack and router violations against the pending list

import fnmatch
import re
import sys
from pathlib import Path

# A pending row of this check is keyed routed:NAME:ITEM, where NAME is a sign-off name (giau_pacd,
# giau_pacd-1g25, giau_pacd_s2) or a pattern with *, so that a miss listed for one design does not pass
# for another. Rows with other keys are sign-off's and are left alone.
ITEMS = ("setup_slack", "hold_slack", "drc")


def read_items(summary, route_log):
    text = summary.read_text()
    setup = re.search(r"^setup at ss: worst (-?[0-9.]+) ps", text, re.M)
    hold = re.search(r"^hold at ff: worst (-?[0-9.]+) ps", text, re.M)
    drc = re.search(r"router violations (\d+)", route_log.read_text())
    if not setup or not hold or not drc:
        return None
    return [
        ("setup_slack", float(setup.group(1)), "setup at SS", "ps"),
        ("hold_slack", float(hold.group(1)), "hold at FF", "ps"),
        ("drc", -float(drc.group(1)), "router violations (negated)", ""),
    ]


def read_rows(pending, name):
    """Return the items that the pending list names for this design, and the rows it can't read."""
    rows, bad = set(), []
    if not pending.exists():
        return rows, bad
    for line in pending.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key = line.split()[0]
        if key.startswith("routed_"):
            bad.append(f"{key}: a row without its design name, write routed:NAME:ITEM")
            continue
        if not key.startswith("routed:"):
            continue
        parts = key.split(":")
        if len(parts) != 3 or parts[2] not in ITEMS or not parts[1]:
            bad.append(f"{key}: not routed:NAME:ITEM with ITEM one of {', '.join(ITEMS)}")
            continue
        if fnmatch.fnmatchcase(name, parts[1]):
            rows.add(parts[2])
    return rows, bad


def main():
    if len(sys.argv) != 5:
        print("usage: check_routed.py FINAL_SUMMARY ROUTE_LOG PENDING_FILE SIGNOFF_NAME")
        return 2
    summary, route_log, pending = (Path(name) for name in sys.argv[1:4])
    name = sys.argv[4]
    for path in (summary, route_log):
        if not path.exists():
            print(f"FAIL no file {path}")
            return 1
    items = read_items(summary, route_log)
    if items is None:
        print(f"FAIL no setup, hold or router violation figure in {summary} and {route_log}")
        return 1
    rows, bad = read_rows(pending, name)

    # Accept a miss only where the pending list names it for this design, and a row only where
    # something misses
    passed = failures = 0
    for text in bad:
        print(f"FAIL {pending}: {text}")
        failures += 1
    for key, value, label, unit in items:
        value = value + 0.0
        listed = key in rows
        if value >= 0 and listed:
            print(f"FAIL {key}: {label} {value:g} {unit} is met, so its pending row for {name} must be removed")
            failures += 1
        elif value >= 0:
            print(f"pass {key}: {label} {value:g} {unit}")
            passed += 1
        elif listed:
            print(f"pass {key}: {label} {value:g} {unit}, listed in {pending}")
            passed += 1
        else:
            print(f"FAIL {key}: {label} {value:g} {unit}, and {pending} has no row routed:{name}:{key}")
            failures += 1
    print(f"routed check of {name}: {passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
