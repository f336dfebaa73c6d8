#!/usr/bin/env python3
"""Count a netlist's or a DEF's cells by unit.

A register's or macro's unit is the first part of its flat instance name (u_leaf_array, u_trellis,
...). In a netlist, synthesis names only registers, macros and instantiated cells, so every other cell
is given the unit of the nearest register or macro that it feeds (a breadth-first walk back from them
through the cells' inputs); cells that feed only output ports are counted under "(ports)". In a DEF,
which holds no connections here, cells without a unit name (buffers, repair, clock tree) are counted
under "(top and layout)", and physical-only cells (taps, fill, decap) are left out, as sign-off's
placed-cell count leaves them out.

    python3 scripts/cells_by_unit.py build/giau_pacd_s2/1_synth.v
    python3 scripts/cells_by_unit.py build/giau_pacd_s2/3_place.def
"""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
CELL_V = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(?:R|L|SL)|fakeram\w*)\s+(\\\S+|\S+)\s*\(", re.MULTILINE)
CELL_DEF = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def unit_of(name):
    name = name.lstrip("\\").replace("\\", "")
    first = re.split(r"[./]", name, maxsplit=1)[0]
    if first.startswith("u_"):
        return re.sub(r"\[\d+\]$", "", first)
    return "(top and layout)"


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out"}
INSTANCE_V = re.compile(r"^\s*(\S+_ASAP7_75t_(?:R|L|SL)|fakeram\w*)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.DOTALL)


def nets_of(expression):
    """Bits of a connection: a net, a bit, or a concatenation of them."""
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{}")
    return [part.strip() for part in expression.split(",") if part.strip() and not re.match(r"^\d+'", part.strip())]


def units_by_cone(text):
    """Give each cell of a netlist the unit of the nearest register or macro that it feeds."""
    cells = []
    driver = {}
    for master, name, body in INSTANCE_V.findall(text):
        inputs = []
        for pin, expression in CONNECTION.findall(body):
            for net in nets_of(expression):
                if pin in OUTPUT_PINS:
                    driver[net] = len(cells)
                else:
                    inputs.append(net)
        cells.append((master, name, inputs))
    unit = [None] * len(cells)
    frontier = []
    for index, (master, name, _) in enumerate(cells):
        named = unit_of(name)
        if named != "(top and layout)":
            unit[index] = named
            frontier.append(index)
    while frontier:
        following = []
        for index in frontier:
            for net in cells[index][2]:
                source = driver.get(net)
                if source is not None and unit[source] is None:
                    unit[source] = unit[index]
                    following.append(source)
        frontier = following
    return [(master, name, unit[index] or "(ports)") for index, (master, name, _) in enumerate(cells)]


def read_cells(path):
    text = open(path).read()
    if path.endswith(".def"):
        match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
        if not match:
            raise SystemExit(f"cells_by_unit: FAIL, no COMPONENTS section in {path}")
        cells = []
        for line in match.group(1).split(";"):
            found = CELL_DEF.match(line.strip("\n"))
            if found:
                cells.append((found.group(2), found.group(1)))
        return [(master, name) for master, name in cells if not PHYSICAL.match(master)]
    return CELL_V.findall(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("design", help="netlist (.v) or DEF")
    args = parser.parse_args()
    if args.design.endswith(".def"):
        cells = [(master, name, unit_of(name)) for master, name in read_cells(args.design)]
    else:
        cells = units_by_cone(open(args.design).read())
    if not cells:
        print(f"cells_by_unit: FAIL, no cells found in {args.design}")
        return 1
    units = Counter(unit for _, _, unit in cells)
    flops = Counter(unit for master, _, unit in cells if re.match(r"(DFF|SDF|ASYNC_DFF)", master))
    total = len(cells)
    print(f"{'unit':<22} {'cells':>9} {'share':>7} {'flops':>7}")
    for unit, count in units.most_common():
        print(f"{unit:<22} {count:>9,} {100 * count / total:>6.1f}% {flops[unit]:>7,}")
    print(f"{'total':<22} {total:>9,} {100.0:>6.1f}% {sum(flops.values()):>7,}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
