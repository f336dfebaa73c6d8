#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import collections
import os
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

ASPECT = 1.6
ASPECT_TOLERANCE = 0.005
UTILIZATION = 63.0
UTILIZATION_TOLERANCE = 1.0
CHAIN_TARGET = 540
CHAIN_LIMIT = 600
CLOCK_PORTS = ("core_clk", "fab_clk")
SOUTH_PORTS = ("ahb_*", "core_clk", "fab_clk", "core_rst_n", "fab_rst_n", "scan_*")
MACRO_PLAN = {"fakeram7_64x256": 8, "fakeram_256x64": 2, "fakeram7_64x28": 2}
BANK_MASTER = "fakeram7_64x256"
DECISION_MASTER = "fakeram_256x64"
INGRESS_MASTER = "fakeram7_64x28"

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILL|DECAP)")

# The kit's LEF gives no DIRECTION on the pins of its flops and clock gates, so these names stand
# for outputs wherever the direction is missing.
OUTPUT_NAMES = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

# Orientation of a placed master, applied to a vector
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ROTATED = {"W", "E", "FW", "FE"}
SIDE_VECTOR = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def progress(text):
    print(f"floorplan check: {text}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


# LEF

class Master:
    __slots__ = ("name", "width", "height", "kind", "directions", "uses", "shapes")

    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.directions = {}
        self.uses = {}
        self.shapes = collections.defaultdict(list)

    def direction(self, pin):
        direction = self.directions.get(pin)
        if direction is None:
            return "OUTPUT" if pin in OUTPUT_NAMES else "INPUT"
        return direction

    def outputs(self):
        return [pin for pin in self.uses if self.direction(pin) == "OUTPUT"]

    def inputs(self):
        return [pin for pin in self.uses if self.direction(pin) == "INPUT" and self.uses[pin] not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.masters = {}
        self.routing_layers = []
        self.sites = {}

    def layer_rank(self, layer):
        return self.routing_layers.index(layer) if layer in self.routing_layers else None

    def read(self, path):
        macro = None
        pin = None
        layer = None
        in_obs = False
        top_layer = None
        site = None
        in_properties = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if in_properties:
                    in_properties = not (key == "END" and words[1:2] == ["PROPERTYDEFINITIONS"])
                    continue
                if macro is None:
                    if key == "PROPERTYDEFINITIONS":
                        in_properties = True
                    elif key == "MACRO":
                        macro = Master(words[1])
                    elif key == "LAYER" and len(words) == 2:
                        top_layer = words[1]
                    elif key == "TYPE" and top_layer is not None and words[1] == "ROUTING":
                        self.routing_layers.append(top_layer)
                    elif key == "SITE":
                        site = words[1]
                    elif key == "SIZE" and site is not None:
                        self.sites[site] = (float(words[1]), float(words[3]))
                        site = None
                    elif key == "END" and len(words) == 2 and words[1] == top_layer:
                        top_layer = None
                    continue
                if key == "END" and len(words) == 2 and words[1] == macro.name:
                    self.masters.setdefault(macro.name, macro)
                    macro = None
                    pin = None
                    continue
                if pin is None and not in_obs:
                    if key == "SIZE":
                        macro.width = float(words[1])
                        macro.height = float(words[3])
                    elif key == "CLASS":
                        macro.kind = " ".join(word for word in words[1:] if word != ";")
                    elif key == "PIN":
                        pin = words[1]
                        macro.uses[pin] = "SIGNAL"
                        layer = None
                    elif key == "OBS":
                        in_obs = True
                    continue
                if in_obs:
                    if key == "END":
                        in_obs = False
                    continue
                if key == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif key == "DIRECTION":
                    macro.directions[pin] = words[1]
                elif key == "USE":
                    macro.uses[pin] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer is not None:
                    values = [float(word) for word in words[1:5]]
                    macro.shapes[pin].append((layer, *values))


def read_library(lef_dir, needed):
    library = Library()
    lef_dir = Path(lef_dir)
    base = sorted(lef_dir.glob("asap7_tech_*.lef")) + sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    for path in base:
        library.read(path)
    for master in sorted(needed):
        if master not in library.masters and (lef_dir / f"{master}.lef").exists():
            library.read(lef_dir / f"{master}.lef")
    missing = sorted(master for master in needed if master not in library.masters)
    if missing:
        raise RuntimeError(f"no LEF for {', '.join(missing[:5])}")
    return library


# DEF

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Design:
    def __init__(self, path):
        self.path = path
        self.dbu = 1000
        self.die = None
        self.die_points = 0
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = set()
        self.pin_net = {}


STATEMENT = re.compile(r"-\s+(\S+)([^;]*);")
PLACEMENT = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", re.M)
PIN_SHAPE = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN_POLYGON = re.compile(r"\+\s*POLYGON\s+(\S+)")


def section(text, name):
    start = re.search(rf"^{name}\s+\d+\s*;", text, re.M)
    if start is None:
        return None
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        raise RuntimeError(f"{name} has no END")
    return text[start.end():end]


def read_def(path, with_nets=True):
    design = Design(path)
    text = Path(path).read_text()
    header_end = text.find("\nCOMPONENTS ")
    header = text[:header_end if header_end > 0 else len(text)]

    # Header: units, die, rows
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header, re.M)
    if units:
        design.dbu = int(units.group(1))
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", header, re.M)
    if die is None:
        raise RuntimeError("no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    design.die_points = points
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    for match in ROW.finditer(header):
        name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x or 0), int(step_y or 0)))

    # Components
    body = section(text, "COMPONENTS")
    if body is None:
        raise RuntimeError("no COMPONENTS")
    for match in STATEMENT.finditer(body):
        name = match.group(1)
        rest = match.group(2).split(None, 1)
        master = rest[0]
        placed = PLACEMENT.search(rest[1]) if len(rest) > 1 else None
        if placed:
            component = Component(name, master, placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
        else:
            component = Component(name, master, "UNPLACED", None, None, None)
        design.components[name] = component

    # Ports
    body = section(text, "PINS") or ""
    for match in STATEMENT.finditer(body):
        name = match.group(1)
        rest = match.group(2)
        net = re.search(r"\+\s*NET\s+(\S+)", rest)
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", rest)
        use = re.search(r"\+\s*USE\s+(\S+)", rest)
        port = {
            "net": net.group(1) if net else None,
            "direction": direction.group(1) if direction else "INPUT",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": [],
            "layers": set(),
            "placed": True,
        }
        for chunk in re.split(r"\+\s*PORT\b", rest):
            shapes = PIN_SHAPE.findall(chunk)
            port["layers"].update(PIN_POLYGON.findall(chunk))
            if not shapes:
                continue
            placed = PLACEMENT.search(chunk)
            if placed is None:
                port["placed"] = False
                port["layers"].update(shape[0] for shape in shapes)
                continue
            x, y, orient = int(placed.group(2)), int(placed.group(3)), placed.group(4)
            for layer, x0, y0, x1, y1 in shapes:
                ax, ay = ORIENT[orient](int(x0), int(y0))
                bx, by = ORIENT[orient](int(x1), int(y1))
                port["shapes"].append((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
                port["layers"].add(layer)
        design.pins[name] = port

    # Supply layers
    body = section(text, "SPECIALNETS") or ""
    design.special_layers = set(re.findall(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+([A-Za-z]+\d*)\b", body))

    if not with_nets:
        return design

    # Nets
    body = section(text, "NETS")
    if body is None:
        raise RuntimeError("no NETS")
    for match in STATEMENT.finditer(body):
        name = match.group(1)
        connections = CONNECTION.findall(match.group(2).split("+", 1)[0])
        design.nets[name] = connections
        for connection in connections:
            design.pin_net[connection] = name
    return design


# Geometry

def component_box(component, library, dbu):
    master = library.masters[component.master]
    width = round(master.width * dbu)
    height = round(master.height * dbu)
    if component.orient in ROTATED:
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_box(design, library):
    if not design.rows:
        raise RuntimeError("no ROW statements")
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in design.rows:
        width, height = library.sites.get(site, (0.054, 0.27))
        width = round(width * design.dbu)
        height = round(height * design.dbu)
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def microns(value, dbu):
    return value / dbu


def master_pin_side(master):
    # Name the master edge that all signal pins of a macro touch
    boxes = [shape for pin, shapes in master.shapes.items() if master.uses.get(pin) not in ("POWER", "GROUND") for shape in shapes]
    if not boxes:
        return None
    epsilon = 1e-3
    sides = []
    if all(box[1] <= epsilon for box in boxes):
        sides.append("west")
    if all(box[3] >= master.width - epsilon for box in boxes):
        sides.append("east")
    if all(box[2] <= epsilon for box in boxes):
        sides.append("south")
    if all(box[4] >= master.height - epsilon for box in boxes):
        sides.append("north")
    return sides[0] if len(sides) == 1 else None


def placed_side(side, orient):
    x, y = ORIENT[orient](*SIDE_VECTOR[side])
    for name, vector in SIDE_VECTOR.items():
        if vector == (x, y):
            return name
    return None


# Results

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, label, figure):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'pass' if ok else 'FAIL'}  {label}: {figure}", flush=True)


def guarded(report, label, action):
    try:
        action()
    except Exception as error:
        report.item(False, label, f"could not run ({type(error).__name__}: {error})")


# Outline

def check_outline(report, design):
    x0, y0, x1, y1 = design.die
    width = microns(x1 - x0, design.dbu)
    height = microns(y1 - y0, design.dbu)
    points = design.die_points
    rectangle = len(points) == 2 or (len(points) == 4 and len({p[0] for p in points}) == 2 and len({p[1] for p in points}) == 2)
    ratio = max(width, height) / min(width, height)
    error = abs(ratio / ASPECT - 1)
    horizontal = width > height
    ok = rectangle and horizontal and error <= ASPECT_TOLERANCE
    shape = "rectangle" if rectangle else f"polygon of {len(points)} points"
    side = "long side horizontal" if horizontal else "long side vertical"
    report.item(ok, "1 outline", f"die {width:.3f} x {height:.3f} um {shape}, {ratio:.4f}:1 ({100 * error:.2f}% from {ASPECT}:1, limit {100 * ASPECT_TOLERANCE:.1f}%), {side}")


# Utilization

def utilization(design, library):
    core = core_box(design, library)
    core_area = microns(core[2] - core[0], design.dbu) * microns(core[3] - core[1], design.dbu)
    cells = 0.0
    macros = 0.0
    count = 0
    for component in design.components.values():
        master = library.masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif PHYSICAL_ONLY.match(master.name) or "WELLTAP" in master.kind or "SPACER" in master.kind:
            continue
        else:
            cells += area
            count += 1
    return 100 * (cells + macros) / core_area, cells, macros, core_area, count


def check_utilization(report, floorplan, placed, library):
    def at_floorplan():
        if floorplan is None:
            raise RuntimeError("no floorplan DEF")
        value, cells, macros, core, count = utilization(floorplan, library)
        ok = abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE
        report.item(ok, "2 utilization at floorplan", f"{value:.2f}% ({count} cells {cells:.0f} um2 + macros {macros:.0f} um2 over core {core:.0f} um2), target {UTILIZATION:.0f} +-{UTILIZATION_TOLERANCE:.0f} points")

    def at_placement():
        value, cells, macros, core, count = utilization(placed, library)
        report.item(True, "2 utilization at placement", f"{value:.2f}% ({count} cells {cells:.0f} um2 + macros {macros:.0f} um2 over core {core:.0f} um2), reported only")

    guarded(report, "2 utilization at floorplan", at_floorplan)
    guarded(report, "2 utilization at placement", at_placement)


# Macros

def check_macros(report, design, library, halo):
    dbu = design.dbu
    core = core_box(design, library)
    die = design.die
    macros = {name: component for name, component in design.components.items() if library.masters[component.master].kind.startswith("BLOCK")}
    boxes = {name: component_box(component, library, dbu) for name, component in macros.items() if component.x is not None}
    halo_dbu = round(halo * dbu)

    # Count by master
    counts = collections.Counter(component.master for component in macros.values())
    ok = dict(counts) == MACRO_PLAN
    figure = ", ".join(f"{counts.get(master, 0)} {master}" for master in MACRO_PLAN)
    extra = sorted(set(counts) - set(MACRO_PLAN))
    if extra:
        figure += ", other " + ", ".join(extra)
    report.item(ok, "3 macro count", f"{len(macros)} macros ({figure}), plan 12 (8, 2, 2)")

    # Inside the core
    outside = [name for name in macros if name not in boxes or not (boxes[name][0] >= core[0] and boxes[name][1] >= core[1] and boxes[name][2] <= core[2] and boxes[name][3] <= core[3])]
    report.item(not outside, "3 macros inside core", f"{len(macros) - len(outside)} of {len(macros)} inside" + (f", first outside {plain(outside[0])}" if outside else ""))

    # Pairwise overlap
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    report.item(not clashes, "3 macro overlaps", f"{len(clashes)} overlapping pairs" + (f", first {plain(clashes[0][0])} and {plain(clashes[0][1])}" if clashes else ""))

    # Bank rows by index
    middle_y = (die[1] + die[3]) / 2
    misplaced = []
    banks = {}
    for name, component in macros.items():
        if component.master != BANK_MASTER:
            continue
        index = re.search(r"g_bank\[(\d+)\]", plain(name))
        if index is None or name not in boxes:
            misplaced.append(f"{plain(name)} has no bank index or place")
            continue
        bank = int(index.group(1))
        banks[bank] = boxes[name]
        north = boxes[name][1] >= middle_y
        south = boxes[name][3] <= middle_y
        if (bank <= 3 and not north) or (bank >= 4 and not south):
            misplaced.append(f"bank {bank} not in the {'north' if bank <= 3 else 'south'} half")
    if sorted(banks) != list(range(8)):
        misplaced.append(f"bank indices {sorted(banks)}")
    report.item(not misplaced, "3 bank rows", "banks 0-3 north, 4-7 south" if not misplaced else "; ".join(misplaced[:3]))

    # Decision SRAMs at the east end of each row
    decisions = [name for name, component in macros.items() if component.master == DECISION_MASTER and name in boxes]
    problems = []
    for name in decisions:
        gap = microns(core[2] - boxes[name][2], dbu)
        if gap > halo:
            problems.append(f"{plain(name)} {gap:.3f} um from the east core edge")
    halves = sorted("north" if boxes[name][1] >= middle_y else "south" if boxes[name][3] <= middle_y else "middle" for name in decisions)
    if halves != ["north", "south"]:
        problems.append(f"halves {halves}")
    report.item(not problems, "3 decision SRAMs east", f"{len(decisions)} against the east core edge, one per row" if not problems else "; ".join(problems[:3]))

    # Ingress SRAMs at the west edge, between the rows
    ingress = [name for name in macros if macros[name].master == INGRESS_MASTER and name in boxes]
    problems = []
    south_top = max((box[3] for box in banks.values() if box[3] <= middle_y), default=None)
    north_bottom = min((box[1] for box in banks.values() if box[1] >= middle_y), default=None)
    for name in ingress:
        gap = microns(boxes[name][0] - core[0], dbu)
        if gap > halo:
            problems.append(f"{plain(name)} {gap:.3f} um from the west core edge")
        if south_top is None or north_bottom is None or not (boxes[name][1] >= south_top and boxes[name][3] <= north_bottom):
            problems.append(f"{plain(name)} outside the middle band")
    report.item(not problems and len(ingress) == 2, "3 ingress SRAMs west", f"{len(ingress)} against the west core edge in the middle band" if not problems else "; ".join(problems[:3]))

    # A macro stands against a core edge when it lies within its halo of that edge. Its pin edge must
    # face neither such a core edge nor another macro closer than two halos.
    problems = []
    facing = collections.Counter()
    for name, component in macros.items():
        if name not in boxes:
            continue
        side = master_pin_side(library.masters[component.master])
        if side is None:
            problems.append(f"{component.master} has no single pin edge in its LEF")
            continue
        side = placed_side(side, component.orient)
        facing[side] += 1
        box = boxes[name]
        gaps = {"west": box[0] - core[0], "east": core[2] - box[2], "south": box[1] - core[1], "north": core[3] - box[3]}
        if gaps[side] <= halo_dbu:
            problems.append(f"{plain(name)} ({component.orient}) has its pins {side}, against the core edge")
            continue
        depth = 2 * halo_dbu
        strip = {
            "west": (box[0] - depth, box[1], box[0], box[3]),
            "east": (box[2], box[1], box[2] + depth, box[3]),
            "south": (box[0], box[1] - depth, box[2], box[1]),
            "north": (box[0], box[3], box[2], box[3] + depth),
        }[side]
        blocked = [other for other in boxes if other != name and overlap(strip, boxes[other])]
        if blocked:
            problems.append(f"{plain(name)} has its pins {side}, against {plain(blocked[0])}")
    figure = ", ".join(f"{count} {side}" for side, count in sorted(facing.items()))
    report.item(not problems, "3 macro pin edges", f"pins face {figure}, none toward a core edge or a macro within {2 * halo:.2f} um" if not problems else "; ".join(problems[:3]))

    # Placement status
    loose = [name for name, component in macros.items() if component.status != "FIXED"]
    report.item(not loose, "3 macros fixed", f"{len(macros) - len(loose)} of {len(macros)} FIXED" + (f", {plain(loose[0])} is {macros[loose[0]].status}" if loose else ""))


# Keep-outs

def check_keepouts(report, design, library, halo):
    dbu = design.dbu
    macros = [component for component in design.components.values() if library.masters[component.master].kind.startswith("BLOCK") and component.x is not None]
    cells = [component for component in design.components.values() if not library.masters[component.master].kind.startswith("BLOCK") and component.x is not None]
    boxes = np.array([component_box(component, library, dbu) for component in cells], dtype=np.int64).reshape(-1, 4)
    halo_dbu = round(halo * dbu)
    inside = np.zeros(len(cells), dtype=bool)
    near = np.zeros(len(cells), dtype=bool)
    for macro in macros:
        box = component_box(macro, library, dbu)
        hits = (boxes[:, 0] < box[2]) & (boxes[:, 2] > box[0]) & (boxes[:, 1] < box[3]) & (boxes[:, 3] > box[1])
        grown = grow(box, halo_dbu)
        close = (boxes[:, 0] < grown[2]) & (boxes[:, 2] > grown[0]) & (boxes[:, 1] < grown[3]) & (boxes[:, 3] > grown[1])
        inside |= hits
        near |= close & ~hits
    near &= ~inside
    unplaced = sum(1 for component in design.components.values() if component.x is None)
    figure = f"{int(inside.sum())} cells on a macro, {int(near.sum())} in a {halo:.2f} um halo, of {len(cells)} placed cells"
    offenders = np.flatnonzero(inside | near)
    if len(offenders):
        figure += f", first {plain(cells[offenders[0]].name)}"
    if unplaced:
        figure += f", {unplaced} unplaced"
    report.item(len(offenders) == 0 and unplaced == 0, "4 keep-outs", figure)


# Pins

def port_edge(design, port):
    x0, y0, x1, y1 = design.die
    edges = set()
    for layer, a, b, c, d in port["shapes"]:
        if a <= x0:
            edges.add("west")
        if c >= x1:
            edges.add("east")
        if b <= y0:
            edges.add("south")
        if d >= y1:
            edges.add("north")
    return edges


def wanted_edge(name):
    base = re.sub(r"\[\d+\]$", "", name)
    if base.startswith("s_axis_"):
        return "west"
    if base.startswith("m_axis_"):
        return "east"
    for pattern in SOUTH_PORTS:
        if base == pattern or (pattern.endswith("*") and base.startswith(pattern[:-1])):
            return "south"
    return None


def check_pins(report, design, library, top_layer):
    signals = {name: port for name, port in design.pins.items() if port["use"] not in ("POWER", "GROUND")}
    supplies = sorted(name for name in design.pins if name not in signals)
    wrong = []
    tally = collections.Counter()
    for name, port in sorted(signals.items()):
        want = wanted_edge(name)
        have = port_edge(design, port)
        if want is None:
            wrong.append(f"{name} has no edge in the plan")
        elif not port["placed"] or want not in have:
            wrong.append(f"{name} on {'/'.join(sorted(have)) or 'no edge'}, wants {want}")
        else:
            tally[want] += 1
    figure = ", ".join(f"{tally[edge]} {edge}" for edge in ("west", "east", "south", "north") if tally[edge])
    report.item(not wrong, "5 pin edges", f"{len(signals)} signal pins ({figure})" + (f", {len(wrong)} misplaced, first {wrong[0]}" if wrong else ""))

    limit = library.layer_rank(top_layer)
    high = []
    layers = collections.Counter()
    for name, port in sorted(signals.items()):
        for layer in port["layers"]:
            layers[layer] += 1
            rank = library.layer_rank(layer)
            if rank is None or limit is None or rank > limit:
                high.append(f"{name} on {layer}")
    figure = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    report.item(not high and limit is not None, "5 pin layers", f"signal pins {figure}, ceiling {top_layer}; supply pins {', '.join(supplies) or 'none'} not bound" + (f"; {len(high)} above, first {high[0]}" if high else ""))


# Routing layers

def check_layers(report, design, library, flow_dir, top_layer, top_supply):
    def signal():
        found = []
        for path in sorted(Path(flow_dir).glob("*.tcl")):
            for number, line in enumerate(path.read_text().splitlines(), 1):
                code = line.split("#", 1)[0]
                if not re.search(r"\bset_routing_layers\b", code):
                    continue
                for kind, low, high in re.findall(r"-(signal|clock)\s+\{?\s*([^\s{}-]+)\s*-\s*([^\s{}]+)", code):
                    found.append((f"{path.name}:{number}", kind, low, high))
        if not any(entry[1] == "signal" for entry in found):
            report.item(False, "6 signal routing layers", f"no set_routing_layers -signal in {flow_dir}/*.tcl, so nothing holds signals to M1-{top_layer}")
            return
        top_rank = library.layer_rank(top_layer)
        bad = []
        for where, kind, low, high in found:
            low_rank = library.layer_rank(low)
            high_rank = library.layer_rank(high)
            if low_rank is None or high_rank is None or high_rank > top_rank or (kind == "signal" and high_rank != top_rank):
                bad.append(where)
        figure = ", ".join(f"{where} -{kind} {low}-{high}" for where, kind, low, high in found)
        report.item(not bad, "6 signal routing layers", f"{figure}, wants signals on M1 up to {top_layer}")

    def supply():
        script = Path(flow_dir) / "pdn.tcl"
        text = "\n".join(line.split("#", 1)[0] for line in script.read_text().splitlines())
        stripes = re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+(\S+)", text)
        ranks = [library.layer_rank(layer) for layer in stripes]
        if not stripes or None in ranks:
            report.item(False, "6 supply grid layers", f"stripes on {stripes or 'nothing'} in {script}")
            return
        top = stripes[ranks.index(max(ranks))]
        below = library.routing_layers[library.layer_rank(top_supply) - 1]
        routed = sorted((layer for layer in design.special_layers if library.layer_rank(layer) is not None), key=library.layer_rank)
        routed_top = routed[-1] if routed else None
        ok = top == top_supply and below in stripes and routed_top == top_supply
        report.item(ok, "6 supply grid layers", f"pdn.tcl stripes on {' '.join(stripes)}, top {top}; DEF supply wiring on {' '.join(routed) or 'nothing'}; wants {below} and {top_supply} on top")

    guarded(report, "6 signal routing layers", signal)
    guarded(report, "6 supply grid layers", supply)


# Scan

class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.drivers = {}

    def master(self, instance):
        return self.library.masters[self.design.components[instance].master]

    def net(self, instance, pin):
        return self.design.pin_net.get((instance, pin))

    def driver(self, net):
        if net in self.drivers:
            return self.drivers[net]
        found = None
        for instance, pin in self.design.nets.get(net, ()):
            if instance == "PIN":
                port = self.design.pins.get(pin)
                if port and port["direction"] == "INPUT":
                    found = ("port", pin)
                    break
            elif instance in self.design.components and self.master(instance).direction(pin) == "OUTPUT":
                found = ("cell", instance)
                break
        self.drivers[net] = found
        return found

    def is_buffer(self, instance):
        master = self.master(instance)
        return bool(BUFFER.match(master.name)) and len(master.inputs()) == 1 and len(master.outputs()) == 1

    def through(self, instance):
        master = self.master(instance)
        return self.net(instance, master.inputs()[0])

    def source(self, net, clock_gates=False):
        # Follow a net back through buffers, inverters and, for clocks, clock gates
        inverted = False
        for _ in range(256):
            if net is None:
                return ("open", None, inverted)
            driver = self.driver(net)
            if driver is None:
                return ("undriven", net, inverted)
            kind, name = driver
            if kind == "port":
                return ("port", name, inverted)
            master = self.master(name)
            if clock_gates and CLOCK_GATE.match(master.name):
                net = self.net(name, "CLK")
            elif self.is_buffer(name):
                inverted ^= bool(INVERTER.match(master.name))
                net = self.through(name)
            else:
                return ("cell", name, inverted)
        return ("loop", net, inverted)


def sync_instances(rtl_dir):
    names = set()
    pattern = re.compile(r"\bpacd_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for path in sorted(Path(rtl_dir).glob("*.sv")):
        if path.stem == "pacd_sync":
            continue
        names.update(pattern.findall(path.read_text()))
    return names


def sync_path(name, instances):
    parts = plain(name).split(".")
    for index in range(len(parts) - 1, 0, -1):
        if parts[index - 1] in instances:
            return ".".join(parts[:index])
    return None


def walk_chains(design, netlist):
    # Follow each chain from scan_in[n] through SI and the flop outputs, past buffers and inverters
    components = design.components
    scan_ins = sorted((int(match.group(1)), name) for name in design.pins for match in [re.fullmatch(r"scan_in\[(\d+)\]", name)] if match)
    chains = {}
    broken = []
    for index, port in scan_ins:
        members = []
        seen = set()
        net = design.pins[port]["net"]
        while True:
            hops = []
            stack = [net]
            visited = set()
            while stack:
                current = stack.pop()
                if current is None or current in visited:
                    continue
                visited.add(current)
                for instance, pin in design.nets.get(current, ()):
                    if instance == "PIN":
                        if pin.startswith("scan_out["):
                            hops.append(("port", pin))
                        continue
                    component = components.get(instance)
                    if component is None:
                        continue
                    if SEQUENTIAL.match(component.master) and pin == "SI":
                        hops.append(("flop", instance))
                    elif netlist.is_buffer(instance) and netlist.master(instance).direction(pin) == "INPUT":
                        stack.append(netlist.net(instance, netlist.master(instance).outputs()[0]))
            if len(hops) != 1:
                broken.append(f"chain {index} {'forks' if hops else 'stops'} after {len(members)} flops at net {plain(str(net))}")
                break
            kind, target = hops[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    broken.append(f"chain {index} ends at {target}")
                chains[index] = members
                break
            if target in seen:
                broken.append(f"chain {index} loops at {plain(target)}")
                break
            seen.add(target)
            members.append(target)
            outputs = netlist.master(target).outputs()
            net = netlist.net(target, outputs[0]) if outputs else None
    return chains, broken


def synchronizer_stages(design, netlist, sequential, rtl_dir):
    # A flop belongs to a synchronizer when its name runs through an instance of pacd_sync named in
    # the RTL. It is the first stage when its D input comes, through buffers and inverters, from a
    # port or from a cell outside that instance path.
    instances = sync_instances(rtl_dir)
    paths = collections.defaultdict(list)
    for name in sequential:
        path = sync_path(name, instances)
        if path:
            paths[path].append(name)
    first_stages = set()
    for path, members in paths.items():
        for name in members:
            kind, source, inverted = netlist.source(netlist.net(name, "D"))
            if not (kind == "cell" and plain(source).startswith(path + ".")):
                first_stages.add(name)
    return paths, first_stages


def check_scan(report, design, library, rtl_dir):
    netlist = Netlist(design, library)
    components = design.components
    sequential = sorted(name for name, component in components.items() if SEQUENTIAL.match(component.master))
    gates = sorted(name for name, component in components.items() if CLOCK_GATE.match(component.master))

    # Flop types
    kinds = collections.Counter()
    for name in sequential:
        master = components[name].master
        kinds["SDFH" if SCAN_FLOP.match(master) else re.match(r"^[A-Z]+", master).group(0)] += 1
    wrong = sum(count for kind, count in kinds.items() if kind != "SDFH")
    figure = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
    first = next((name for name in sequential if not SCAN_FLOP.match(components[name].master)), None)
    report.item(wrong == 0 and len(sequential) > 0, "7 scan flop types", f"{len(sequential)} sequential cells ({figure})" + (f", first other {plain(first)} {components[first].master}" if first else ""))

    # Clock domains
    domains = {}
    unclocked = []
    for name in sequential:
        kind, source, inverted = netlist.source(netlist.net(name, "CLK"), clock_gates=True)
        if kind == "port" and source in CLOCK_PORTS and not inverted:
            domains[name] = source
        else:
            unclocked.append(f"{plain(name)} clocked from {kind} {plain(str(source))}{' inverted' if inverted else ''}")

    # Walk the chains
    chains, broken = walk_chains(design, netlist)
    scan_ins = [name for name in design.pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    scan_outs = sum(1 for name in design.pins if re.fullmatch(r"scan_out\[\d+\]", name))
    ok = not broken and len(scan_ins) > 0 and len(chains) == len(scan_ins) == scan_outs
    report.item(ok, "7 scan chains", f"{len(chains)} of {len(scan_ins)} chains run from scan_in[n] to scan_out[n], {scan_outs} scan_out ports" + (f"; {len(broken)} faults, first: {broken[0]}" if broken else ""))

    # Chain lengths
    lengths = {index: len(members) for index, members in chains.items()}
    if lengths:
        longest = max(lengths, key=lengths.get)
        over = sorted(index for index, length in lengths.items() if length > CHAIN_TARGET)
        figure = f"{min(lengths.values())} to {lengths[longest]} flops a chain (longest chain {longest}), target {CHAIN_TARGET}, limit {CHAIN_LIMIT}"
        if over:
            figure += "; over target: " + ", ".join(f"chain {index} {lengths[index]}{' over the limit' if lengths[index] > CHAIN_LIMIT else ''}" for index in over[:4])
        report.item(not over, "7 chain lengths", figure)
    else:
        report.item(False, "7 chain lengths", "no complete chain")

    # One domain a chain
    mixed = []
    per_domain = collections.Counter()
    for index, members in sorted(chains.items()):
        found = {domains.get(name, "none") for name in members}
        if len(found) != 1 or "none" in found:
            mixed.append(f"chain {index} on {'+'.join(sorted(found)) or 'nothing'}")
        else:
            per_domain[found.pop()] += 1
    figure = ", ".join(f"{count} {domain}" for domain, count in sorted(per_domain.items()))
    report.item(not mixed and not unclocked and bool(chains), "7 chain domains", f"chains {figure or 'none'}; {len(sequential) - len(unclocked)} of {len(sequential)} flops clocked from a clock port" + (f"; first mixed {mixed[0]}" if mixed else "") + (f"; first unclocked {unclocked[0]}" if unclocked else ""))

    # Chain ends against synchronizer first stages
    paths, first_stages = synchronizer_stages(design, netlist, sequential, rtl_dir)
    empty = sorted(path for path, members in paths.items() if not first_stages.intersection(members))
    ends = [(index, members[-1]) for index, members in sorted(chains.items()) if members and members[-1] in first_stages]
    figure = f"{len(paths)} synchronizers ({len(first_stages)} first-stage flops)"
    ok = bool(paths) and not empty and not ends and bool(chains)
    if ends:
        figure += f"; chain {ends[0][0]} ends on {plain(ends[0][1])}" + (f" and {len(ends) - 1} more" if len(ends) > 1 else "")
    if empty:
        figure += f"; no first stage found in {empty[0]}"
    if not paths:
        figure += "; no flop of a pacd_sync instance found"
    report.item(ok, "7 chain ends", figure)

    # Every flop on one chain
    count = collections.Counter(name for members in chains.values() for name in members)
    missing = [name for name in sequential if count[name] == 0]
    repeated = [name for name in sequential if count[name] > 1]
    report.item(not missing and not repeated and bool(sequential), "7 chain coverage", f"{len(sequential) - len(missing) - len(repeated)} of {len(sequential)} flops on exactly one chain" + (f"; {len(missing)} on none, first {plain(missing[0])}" if missing else "") + (f"; {len(repeated)} on two or more" if repeated else ""))

    # Scan enables
    loose = []
    for name in sequential + gates:
        kind, source, inverted = netlist.source(netlist.net(name, "SE"))
        if not (kind == "port" and source == "scan_en" and not inverted):
            loose.append(f"{plain(name)} from {kind} {plain(str(source))}{' inverted' if inverted else ''}")
    report.item(not loose and bool(sequential), "7 scan enables", f"{len(sequential) + len(gates) - len(loose)} of {len(sequential) + len(gates)} SE pins ({len(sequential)} flops, {len(gates)} clock gates) reach scan_en" + (f"; first loose {loose[0]}" if loose else ""))


# Flow settings

def flow_halo(flow_dir):
    text = (Path(flow_dir) / "floorplan.tcl").read_text()
    match = re.search(r"^\s*set\s+halo\s+([0-9.]+)", text, re.M)
    if match is None:
        raise RuntimeError(f"no 'set halo' in {flow_dir}/floorplan.tcl")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan plan.")
    parser.add_argument("placed", help="placed DEF, e.g. build/giau_pacd/3_place.def")
    parser.add_argument("--floorplan", help="floorplan DEF for the starting utilization (default: 2_floorplan.def beside the placed DEF)")
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the layout scripts")
    parser.add_argument("--limits", default=str(ROOT / "signoff" / "giau_pacd.limits.toml"))
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL, for the synchronizer instances")
    parser.add_argument("--halo", type=float, help="macro halo in um (default: the value in floorplan.tcl)")
    args = parser.parse_args()
    started = time.time()

    # Inputs
    limits = tomllib.loads(Path(args.limits).read_text())
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    halo = args.halo if args.halo is not None else flow_halo(args.flow)
    floorplan_path = args.floorplan or str(Path(args.placed).with_name("2_floorplan.def"))

    progress(f"reading {args.placed}")
    placed = read_def(args.placed)
    floorplan = None
    if Path(floorplan_path).exists():
        progress(f"reading {floorplan_path}")
        floorplan = read_def(floorplan_path, with_nets=False)
    else:
        progress(f"no floorplan DEF at {floorplan_path}")
    needed = {component.master for component in placed.components.values()}
    if floorplan is not None:
        needed |= {component.master for component in floorplan.components.values()}
    progress(f"reading LEF for {len(needed)} masters from {args.lef_dir}")
    library = read_library(args.lef_dir, needed)
    progress(f"read in {time.time() - started:.1f} s, {len(placed.components)} components, {len(placed.nets)} nets, halo {halo} um")

    # Items
    report = Report()
    guarded(report, "1 outline", lambda: check_outline(report, placed))
    check_utilization(report, floorplan, placed, library)
    guarded(report, "3 macros", lambda: check_macros(report, placed, library, halo))
    guarded(report, "4 keep-outs", lambda: check_keepouts(report, placed, library, halo))
    guarded(report, "5 pins", lambda: check_pins(report, placed, library, top_layer))
    check_layers(report, placed, library, args.flow, top_layer, top_supply)
    guarded(report, "7 scan", lambda: check_scan(report, placed, library, args.rtl))
    progress(f"done in {time.time() - started:.1f} s")
    print(f"floorplan check: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
