"""Write the pin map of giau_pacd, the place_pin commands that set every signal pin, from a DEF.

The map holds each signal pin's layer, centre and size as the DEF gives them, with its status: a
FIXED pin stays fixed, a PLACED one is placed with -placed_status. Supply pins are left out, since
the grid makes them. Every speed grade's floorplan sources the map, so that all grades have the
same pins. The derivative giau_pacd_s2 has a map of its own, and with --data-flow the map is written
only where the pins follow its data flow: ingress in bit order on the west edge beside the ingress
SRAMs, egress in bit order on the east edge between the decision SRAMs, where the traceback sits,
and the clocks, resets, AHB and scan pins on the south edge between the south bank pairs, with
core_clk at the clock entry, within a column step (0.432 um) of the die's centre.

    python3 scripts/write_pin_map.py build/giau_pacd/2_floorplan.def flow/pin_map.tcl --source "..."
    python3 scripts/write_pin_map.py build/giau_pacd_s2/2_floorplan.def flow/pin_map_s2.tcl \
        --design giau_pacd_s2 --data-flow --source "..."
"""

import argparse
import re
import sys


def read_pins(path):
    """Return [(name, layer, (x, y), (w, h), status)] of the signal pins in a DEF, in microns."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        sys.exit(f"pin map: no UNITS or PINS section in {path}")
    dbu = int(units.group(1))
    pins = []
    entries = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        sys.exit(f"pin map: {path} declares {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if len(shapes) != 1 or len(places) != 1:
            sys.exit(f"pin map: pin {name} has {len(shapes)} shapes and {len(places)} places, not one of each")
        layer, x0, y0, x1, y1 = shapes[0]
        status, x, y, orient = places[0]
        if orient != "N":
            sys.exit(f"pin map: pin {name} has orientation {orient}, not N")
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        centre = ((x + (x0 + x1) / 2) / dbu, (y + (y0 + y1) / 2) / dbu)
        size = ((x1 - x0) / dbu, (y1 - y0) / dbu)
        pins.append((name, layer, centre, size, status))
    return pins


def read_outline(path):
    """Return the die's (width, height) and {master: [(x0, y0, x1, y1)]} of the macros, in microns."""
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    if not die:
        sys.exit(f"pin map: no DIEAREA from the origin in {path}")
    sizes = {"fakeram7_64x256": (33.25, 46.8), "fakeram_256x64": (16.72, 42.0), "fakeram7_64x28": (14.63, 6.0)}
    macros = {master: [] for master in sizes}
    for master, x, y in re.findall(r"^\s*- \S+ (fakeram\S+) \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text, re.M):
        if master not in sizes:
            sys.exit(f"pin map: unknown macro {master} in {path}")
        x0, y0 = int(x) / dbu, int(y) / dbu
        macros[master].append((x0, y0, x0 + sizes[master][0], y0 + sizes[master][1]))
    return (int(die.group(1)) / dbu, int(die.group(2)) / dbu), macros


def data_flow_misses(pins, die, macros):
    """Return the ways in which the pins depart from giau_pacd_s2's data flow, one line each."""
    width, height = die
    where = {name: (layer, centre) for name, layer, centre, _, _ in pins}
    misses = []

    # Ingress and egress, each bus in bit order along its edge
    ingress_span = (min(box[1] for box in macros["fakeram7_64x28"]), max(box[3] for box in macros["fakeram7_64x28"]))
    decisions = sorted(macros["fakeram_256x64"], key=lambda box: box[1])
    egress_span = (decisions[0][3], decisions[-1][1])
    for prefix, edge_x, (low, high), reach, place in (
            ("s_axis", 0.0, ingress_span, 10.0, "beside the ingress SRAMs"),
            ("m_axis", width, egress_span, 0.0, "between the decision SRAMs")):
        names = [f"{prefix}_tdata[{bit}]" for bit in range(32)] + [f"{prefix}_{name}" for name in ("tlast", "tvalid", "tready")]
        for name in names:
            if name not in where:
                misses.append(f"{name}: not in the map")
                continue
            layer, (x, y) = where[name]
            if abs(x - edge_x) > 0.1:
                misses.append(f"{name}: at x {x:.3f}, not on the {'west' if edge_x == 0 else 'east'} edge")
            if not low - reach <= y <= high + reach:
                misses.append(f"{name}: at y {y:.3f}, not {place} ({low - reach:.3f} to {high + reach:.3f})")
        heights = [where[name][1][1] for name in names[:32] if name in where]
        if heights != sorted(heights):
            misses.append(f"{prefix}_tdata: bits not in order along the edge")

    # South pins between the south bank pairs, core_clk at the centre column
    south_banks = sorted((box for box in macros["fakeram7_64x256"] if box[1] < height / 2), key=lambda box: box[0])
    gap = (south_banks[1][2], south_banks[2][0])
    for name, (layer, (x, y)) in sorted(where.items()):
        if name.startswith(("s_axis", "m_axis")):
            continue
        if name.startswith(("ahb_", "scan_", "core_", "fab_")):
            if y > 0.1 or not gap[0] < x < gap[1]:
                misses.append(f"{name}: at ({x:.3f}, {y:.3f}), not on the south edge between {gap[0]:.3f} and {gap[1]:.3f}")
        else:
            misses.append(f"{name}: a pin of no known group")
    if "core_clk" in where and abs(where["core_clk"][1][0] - width / 2) > 0.432:
        misses.append(f"core_clk: at x {where['core_clk'][1][0]:.3f}, more than a column from the centre {width / 2:.3f}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file", help="DEF whose signal pins the map takes")
    parser.add_argument("map_file", help="Tcl file to write")
    parser.add_argument("--source", required=True, help="what the DEF is, for the map's header")
    parser.add_argument("--design", default="giau_pacd", help="the macro, for the map's header")
    parser.add_argument("--data-flow", action="store_true", help="refuse pins off giau_pacd_s2's data flow")
    args = parser.parse_args()
    pins = read_pins(args.def_file)
    if not pins:
        sys.exit(f"pin map: no signal pins in {args.def_file}")
    if args.data_flow:
        misses = data_flow_misses(pins, *read_outline(args.def_file))
        for miss in misses:
            print(f"pin map: {miss}")
        if misses:
            sys.exit(f"pin map: {len(misses)} pins off the data flow, no map written")
        print(f"pin map: all {len(pins)} signal pins follow the data flow")
    lines = [
        f"# Pin map of {args.design}: every signal pin's layer, centre and size, in um",
        f"# Generated by scripts/write_pin_map.py from {args.source}; do not edit.",
        "",
    ]
    for name, layer, (x, y), (w, h), status in sorted(pins):
        option = " -placed_status" if status == "PLACED" else ""
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{w:.3f} {h:.3f}}}{option}")
    open(args.map_file, "w").write("\n".join(lines) + "\n")
    print(f"pin map: {len(pins)} signal pins from {args.def_file} to {args.map_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
