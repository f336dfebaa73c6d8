#!/usr/bin/env python3
# Placed slack against the pending list

import re
import sys
from pathlib import Path

KEY = "placed_setup_slack"


def main():
    if len(sys.argv) != 3:
        print("usage: check_slack.py SUMMARY_REPORT PENDING_FILE")
        return 2
    report, pending = Path(sys.argv[1]), Path(sys.argv[2])

    # Read the worst and total negative slack
    if not report.exists():
        print(f"FAIL no report {report}")
        return 1
    text = report.read_text()
    wns = re.search(r"^wns max (-?[0-9.]+)", text, re.M)
    tns = re.search(r"^tns max (-?[0-9.]+)", text, re.M)
    if not wns or not tns:
        print(f"FAIL no 'wns max' or 'tns max' line in {report}")
        return 1
    wns_ps, tns_ps = float(wns.group(1)), float(tns.group(1))
    print(f"placed setup slack at SS: WNS {wns_ps:.1f} ps, TNS {tns_ps:.1f} ps")

    # Accept a miss only where the pending list names it
    listed = pending.exists() and any(line.split()[:1] == [KEY] for line in pending.read_text().splitlines())
    if wns_ps >= 0:
        if listed:
            print(f"FAIL setup is met, so the pending row '{KEY}' must be removed")
            return 1
        print("pass setup met")
        return 0
    if listed:
        print(f"pass negative slack is listed in {pending} as '{KEY}'")
        return 0
    print(f"FAIL negative slack, and {pending} has no row '{KEY}'")
    return 1


if __name__ == "__main__":
    sys.exit(main())
