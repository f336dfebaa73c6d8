#!/usr/bin/env python3
# Threshold flavours of the placed cells

import argparse
import re
import sys
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL)$")


def components(text):
    """Yield the master and placement status of each component of a DEF."""
    start = re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M)
    end = re.search(r"^\s*END\s+COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError("no COMPONENTS section")
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise ValueError(f"unreadable component '{' '.join(words[:4])}'")
        status = next((word for word in words[3:] if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), "UNPLACED")
        yield words[2], status


def main():
    parser = argparse.ArgumentParser(description="Count the placed standard cells of a DEF by threshold flavour.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--limit", type=float, default=28.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    # Read the components
    print(f"SLVT share: reading {args.def_file}")
    try:
        text = args.def_file.read_text()
        found = list(components(text))
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL  cannot read {args.def_file}: {error}")
        return 1

    # Sort the cells by flavour; taps, fillers and decaps are physical only and not counted
    counts = {name: 0 for name in FLAVOURS.values()}
    physical = {}
    macros = {}
    unplaced = 0
    unknown = set()
    for master, status in found:
        if status == "UNPLACED":
            unplaced += 1
            continue
        flavour = CELL.match(master)
        if flavour and PHYSICAL.match(master):
            physical[master] = physical.get(master, 0) + 1
        elif flavour:
            counts[FLAVOURS[flavour.group(1)]] += 1
        elif "_ASAP7_" in master:
            unknown.add(master)
        else:
            macros[master] = macros.get(master, 0) + 1
    total = sum(counts.values())

    # Print the shares
    print(f"{'flavour':<8} {'cells':>8} {'share':>8}")
    for name, count in counts.items():
        share = 100.0 * count / total if total else 0.0
        print(f"{name:<8} {count:>8} {share:>7.1f}%")
    print(f"{'all':<8} {total:>8}")
    left_out = ", ".join(f"{count} {master}" for master, count in sorted(physical.items())) or "none"
    print(f"left out, physical only: {left_out}")
    print(f"left out, macros: {', '.join(f'{count} {master}' for master, count in sorted(macros.items())) or 'none'}")
    if unplaced:
        print(f"left out, unplaced: {unplaced}")

    # Judge the SLVT share
    if unknown:
        print(f"FAIL  masters of no known flavour: {', '.join(sorted(unknown))}")
        return 1
    if total == 0:
        print("FAIL  no placed standard cell")
        return 1
    share = 100.0 * counts["SLVT"] / total
    if share > args.limit:
        print(f"FAIL  SLVT {share:.1f}% of {total} cells, at most {args.limit:g}%")
        return 1
    print(f"pass  SLVT {share:.1f}% of {total} cells, at most {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
