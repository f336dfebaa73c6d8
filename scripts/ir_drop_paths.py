#!/usr/bin/env python3
# IR drop by metal and via level

import argparse
import bisect
import json
import os
import re
import sys
import time
from pathlib import Path

import numpy as np
from scipy import sparse
from scipy.sparse import csgraph
from scipy.sparse.linalg import splu
from scipy.spatial import cKDTree

ROOT = Path(__file__).resolve().parent.parent
TECH_LEF = "asap7_tech_1x_201209.lef"
CURRENT_HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
                  "Node1 Layer,Node1 X location,Node1 Y location,Current")
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"
AGREEMENT = 0.05
EPSILON = 1e-5

# The check joins every pin shape of an instance to one node of that
# instance through 1 mOhm, draws the instance current there and reports the
# instance voltage at it.
TIE_OHMS = 1e-3

# The check merges the nodes of a shape that are closer than ten track
# pitches (10 um at most), so a node takes the cuts within half that of it.
MERGE_PITCHES = 10
MERGE_LIMIT_UM = 10.0

GRID_CELL_UM = 2.0
STARTED = time.monotonic()


class Failure(Exception):
    pass


def say(text):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {text}", flush=True)


def read_text(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    return path.read_text()


# Check files

def tcl_words(text):
    return [re.sub(r"\\(.)", r"\1", word) for word in re.findall(r'"((?:[^"\\]|\\.)*)"', text)]


def read_check_script(path):
    text = read_text(path)
    values = {}
    for name in ("volts", "watts", "ohms", "sources"):
        match = re.search(rf"^set ::so::{name} (.+)$", text, re.M)
        if not match:
            raise Failure(f"{path}: no ::so::{name}")
        values[name] = match.group(1)
    try:
        volts = tcl_words(values["volts"])
        watts = tcl_words(values["watts"])
        ohms = tcl_words(values["ohms"])
        sources = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                             values["sources"])
        if len(volts) != 1 or not watts or len(watts) % 2 or not ohms or len(ohms) % 2:
            raise ValueError("volts, watts or ohms list unreadable")
        if not sources or 5 * len(sources) != len(tcl_words(values["sources"])):
            raise ValueError("sources list unreadable")
        return {
            "volts": float(volts[0]),
            "watts": {watts[i]: float(watts[i + 1]) for i in range(0, len(watts), 2)},
            "stack": ohms[0::2],
            "ohms": {ohms[i]: float(ohms[i + 1]) for i in range(0, len(ohms), 2)},
            "sources": [(layer, *(int(value) for value in box)) for layer, *box in sources],
        }
    except ValueError as error:
        raise Failure(f"{path}: {error}") from None


def read_check_log(path):
    text = read_text(path)
    figures = {}
    for key, label, pattern in (("drop", "Worstcase IR drop", r"^Worstcase IR drop:\s*(\S+) V"),
                                ("percent", "Percentage drop", r"^Percentage drop\s*:\s*(\S+) %"),
                                ("resistors", "Number of resistors", r"^Number of resistors:\s*(\d+)")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise Failure(f"{path}: no '{label}' line")
        figures[key] = float(match.group(1))
    return figures


def read_currents(path, stack):
    if not path.is_file():
        raise Failure(f"no file {path}")
    position = {name: index for index, name in enumerate(stack)}
    with open(path) as handle:
        if handle.readline().rstrip("\n") != CURRENT_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        lines = handle.read().splitlines()
    if not lines:
        raise Failure(f"{path}: no resistors")
    layers = np.empty((2, len(lines)), dtype=np.int64)
    values = np.empty((5, len(lines)))
    for number, line in enumerate(lines):
        try:
            name0, x0, y0, name1, x1, y1, amperes = line.split(",")
            layers[:, number] = position[name0], position[name1]
            values[:, number] = float(x0), float(y0), float(x1), float(y1), float(amperes)
        except (ValueError, KeyError):
            raise Failure(f"{path}:{number + 2}: unreadable row '{line}'") from None
    if not np.isfinite(values).all() or (values[4] < 0).any():
        raise Failure(f"{path}: coordinate or current not a finite, positive number")
    return layers, values


def read_voltages(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    with open(path) as handle:
        if handle.readline().rstrip("\n") != VOLTAGE_HEADER:
            raise Failure(f"{path}:1: unexpected header")
        rows = []
        for number, line in enumerate(handle, 2):
            parts = line.rstrip("\n").rsplit(",", 5)
            try:
                rows.append((parts[0], parts[1], parts[2], float(parts[3]), float(parts[4]), float(parts[5])))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: unreadable row '{line.strip()}'") from None
    if not rows:
        raise Failure(f"{path}: no instance pins")
    return rows


# Layout views

def read_lef(path, kit):
    """Collect routing pitches and directions, cut classes, fixed vias and block macros with their pins, in microns."""
    lines = [line.split("#", 1)[0].strip() for line in read_text(path).splitlines()]
    i = 0
    while i < len(lines):
        words = lines[i].split()
        if len(words) == 2 and words[0] == "LAYER" and not lines[i].endswith(";"):
            name, quoted, pitch, direction, block = words[1], False, None, None, []
            i += 1
            while i < len(lines) and (quoted or lines[i].split()[:2] != ["END", name]):
                statement = lines[i].replace(";", " ").split()
                if not quoted and statement[:1] == ["PITCH"]:
                    pitch = [float(value) for value in statement[1:3]]
                elif not quoted and statement[:1] == ["DIRECTION"]:
                    direction = statement[1]
                quoted ^= lines[i].count('"') % 2 == 1
                block.append(lines[i])
                i += 1

            # Take the track pitch across the preferred direction
            if pitch:
                kit["pitches"][name] = pitch[-1] if direction == "HORIZONTAL" else pitch[0]
                kit["directions"][name] = direction
            classes = re.findall(r"CUTCLASS\s+\S+\s+WIDTH\s+([\d.]+)(?:\s+LENGTH\s+([\d.]+))?(?:\s+CUTS\s+(\d+))?",
                                 " ".join(block))
            if classes:
                kit["cut_classes"][name] = [(float(width), float(length) if length else None,
                                             int(cuts) if cuts else None) for width, length, cuts in classes]
        elif len(words) >= 2 and words[0] == "VIA" and not lines[i].endswith(";"):
            name, rects, layer = words[1], [], None
            i += 1
            while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                statement = lines[i].replace(";", " ").split()
                if statement[:1] == ["LAYER"]:
                    layer = statement[1]
                elif statement[:1] == ["RECT"]:
                    rects.append((layer, *[float(word) for word in statement[1:] if word != "MASK"][-4:]))
                elif statement[:1] == ["POLYGON"]:
                    raise Failure(f"{path}: via {name} has a polygon")
                i += 1
            kit["vias"].setdefault(name, {"rects": rects, "scale": "microns"})
        elif len(words) == 2 and words[0] == "MACRO":
            name, macro = words[1], {"class": None, "size": None, "pins": {}}
            i += 1
            while i < len(lines) and lines[i].split()[:2] != ["END", name]:
                statement = lines[i].replace(";", " ").split()
                if statement[:1] == ["CLASS"]:
                    macro["class"] = statement[1]
                elif statement[:1] == ["SIZE"]:
                    macro["size"] = (float(statement[1]), float(statement[3]))
                elif statement[:1] == ["PIN"]:
                    pin, rects, layer = statement[1], [], None
                    i += 1
                    while i < len(lines) and lines[i].split()[:2] != ["END", pin]:
                        statement = lines[i].replace(";", " ").split()
                        if statement[:1] == ["LAYER"]:
                            layer = statement[1]
                        elif statement[:1] == ["RECT"]:
                            rects.append((layer, *[float(word) for word in statement[1:] if word != "MASK"][-4:]))
                        elif statement[:1] in (["POLYGON"], ["VIA"]):
                            raise Failure(f"{path}: pin {pin} of {name} has a {statement[0]}")
                        i += 1
                    macro["pins"][pin] = rects
                elif statement[:1] == ["OBS"]:
                    while i < len(lines) and lines[i] != "END":
                        i += 1
                i += 1
            if macro["class"] == "BLOCK":
                if macro["size"] is None:
                    raise Failure(f"{path}: macro {name} has no SIZE")
                kit["macros"][name] = macro
        i += 1


def via_from_rules(name, words):
    """Rectangles of a DEF via, from its generated-via rules or its RECT list."""
    rules, rects = {}, []
    i = 0
    try:
        while i < len(words):
            if words[i] != "+":
                raise ValueError(f"unexpected '{words[i]}'")
            key = words[i + 1]
            if key == "RECT":
                rects.append((words[i + 2], float(words[i + 4]), float(words[i + 5]),
                              float(words[i + 8]), float(words[i + 9])))
                i += 11
            elif key == "VIARULE":
                i += 3
            elif key == "LAYERS":
                rules[key] = words[i + 2:i + 5]
                i += 5
            elif key in ("CUTSIZE", "CUTSPACING", "ORIGIN", "ROWCOL"):
                rules[key] = [float(word) for word in words[i + 2:i + 4]]
                i += 4
            elif key in ("ENCLOSURE", "OFFSET"):
                rules[key] = [float(word) for word in words[i + 2:i + 6]]
                i += 6
            else:
                raise ValueError(f"'+ {key}' is not handled")
    except (ValueError, IndexError) as error:
        raise Failure(f"via {name}: {error}") from None
    if not rules:
        return rects
    if "LAYERS" not in rules or "CUTSIZE" not in rules:
        raise Failure(f"via {name}: no LAYERS or CUTSIZE")

    # Lay out the cut array and its two enclosures
    bottom, cut, top = rules["LAYERS"]
    cut_x, cut_y = rules["CUTSIZE"]
    space_x, space_y = rules.get("CUTSPACING", [0.0, 0.0])
    rows, columns = (int(value) for value in rules.get("ROWCOL", [1, 1]))
    bottom_x, bottom_y, top_x, top_y = rules.get("ENCLOSURE", [0.0] * 4)
    origin_x, origin_y = rules.get("ORIGIN", [0.0, 0.0])
    offset = rules.get("OFFSET", [0.0] * 4)
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    for row in range(rows):
        for column in range(columns):
            x = origin_x - width / 2 + column * (cut_x + space_x)
            y = origin_y - height / 2 + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, extra_x, extra_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                      (top, top_x, top_y, offset[2], offset[3])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        rects.append((layer, centre_x - width / 2 - extra_x, centre_y - height / 2 - extra_y,
                      centre_x + width / 2 + extra_x, centre_y + height / 2 + extra_y))
    return rects


def via_shapes(name, rects, stack, cut_classes):
    """Split a via into its metal rectangles and its cut centres, each with the cuts it counts for."""
    layers = sorted({rect[0] for rect in rects}, key=lambda layer: stack.index(layer) if layer in stack else -1)
    if len(layers) != 3 or layers[0] not in stack:
        raise Failure(f"via {name}: layers {layers} are not metal, cut and metal of the stack")
    bottom, cut, top = layers
    if stack.index(cut) != stack.index(bottom) + 1 or stack.index(top) != stack.index(cut) + 1:
        raise Failure(f"via {name}: {bottom}, {cut} and {top} are not neighbours in the stack")
    cuts = np.array([((x1 + x2) / 2, (y1 + y2) / 2, abs(x2 - x1), abs(y2 - y1))
                     for layer, x1, y1, x2, y2 in rects if layer == cut])

    # Count a bar cut as the cuts its cut class gives, as the check does
    weights = np.ones(len(cuts))
    for index, (size_x, size_y) in enumerate(np.round(cuts[:, 2:], 4)):
        for width, length, count in cut_classes.get(cut, []):
            if count is None:
                continue
            if ((abs(size_x - width) < EPSILON and (length is None or abs(size_y - length) < EPSILON))
                    or (abs(size_y - width) < EPSILON and (length is None or abs(size_x - length) < EPSILON))):
                weights[index] = count
                break
    metal = {layer: [rect[1:] for rect in rects if rect[0] == layer] for layer in (bottom, top)}
    corners = np.array([rect[1:] for rect in rects])
    extent = max(np.ptp(corners[:, [0, 2]]), np.ptp(corners[:, [1, 3]]))
    return {"cut": cut, "bottom": bottom, "top": top, "centres": cuts[:, :2], "weights": weights, "metal": metal,
            "extent": extent, "at": []}


def place(rect, origin, orient, size):
    """Rectangle of a macro in its placed orientation."""
    width, height = size
    moves = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in moves:
        raise Failure(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = moves[orient](rect[0], rect[1]), moves[orient](rect[2], rect[3])
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


def special_wiring(net, words, rects, placed):
    """Read the routed wires and vias of one SPECIALNETS statement, in DEF units."""
    count = len(words)

    def point(i, previous):
        if words[i] != "(":
            raise ValueError(f"expected a point at '{' '.join(words[i:i + 4])}'")
        end = words.index(")", i)
        values = words[i + 1:end]
        x = previous[0] if values[0] == "*" else float(values[0])
        y = previous[1] if values[1] == "*" else float(values[1])
        return end + 1, (x, y, float(values[2]) if len(values) > 2 else None)

    def element(i):
        layer, width = words[i], float(words[i + 1])
        half = width / 2
        i += 2
        previous = None
        while i < count:
            word = words[i]
            if word == "+" and words[i + 1] in ("SHAPE", "STYLE", "MASK"):
                i += 3
            elif word == "(":
                i, current = point(i, previous)
                # Unlike a routed wire, a special wire ends flush with its points unless it names an extension
                if previous is not None and width > 0:
                    (xa, ya, start), (xb, yb, end) = previous, current
                    start = 0.0 if start is None else start
                    end = 0.0 if end is None else end
                    if ya == yb:
                        low, high = (start, end) if xa <= xb else (end, start)
                        rects.append((layer, min(xa, xb) - low, ya - half, max(xa, xb) + high, ya + half))
                    elif xa == xb:
                        low, high = (start, end) if ya <= yb else (end, start)
                        rects.append((layer, xa - half, min(ya, yb) - low, xa + half, max(ya, yb) + high))
                    else:
                        raise ValueError(f"diagonal wire on {layer}")
                previous = current
            elif word in ("NEW", ";", "+"):
                return i
            else:
                if previous is None or (i + 1 < count and words[i + 1] == "DO"):
                    raise ValueError(f"via {word} without a point, or a via array")
                placed.append((word, previous[0], previous[1]))
                i += 1
        return i

    try:
        i = words.index("+") if "+" in words else count
        while i < count and words[i] != ";":
            key = words[i + 1]
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                i = element(i + (3 if key == "SHIELD" else 2))
                while i < count and words[i] == "NEW":
                    i = element(i + 1)
            elif key == "RECT":
                layer = words[i + 2]
                i, low = point(i + 3, None)
                i, high = point(i, None)
                rects.append((layer, low[0], low[1], high[0], high[1]))
            elif key in ("POLYGON", "VIA"):
                raise ValueError(f"'+ {key}' is not handled")
            else:
                i += 2
                while i < count and words[i] not in ("+", ";"):
                    i += 1
    except (ValueError, IndexError) as error:
        raise Failure(f"special net {net}: {error}") from None


def read_def(path, nets, macros):
    layout = {"units": None, "vias": {}, "components": {}, "use": {},
              "rects": {net: [] for net in nets}, "placed": {net: [] for net in nets}}
    placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    seen, section, statement = set(), None, []
    if not path.is_file():
        raise Failure(f"no file {path}")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                keyword = stripped.split(" ", 1)[0]
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(stripped.split()[3])
                elif keyword in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = keyword
                    seen.add(section)
                    if section == "NETS" and "SPECIALNETS" in seen:
                        break
                continue
            if stripped.startswith(f"END {section}"):
                section, statement = None, []
                continue
            if section == "NETS":
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []

            # Keep the macros, the vias and the wiring and pins of the supply nets
            if section == "COMPONENTS":
                words = text.split(None, 3)
                if len(words) > 2 and words[2] in macros:
                    match = placement.search(text)
                    if not match:
                        raise Failure(f"{path}: macro {words[1]} is not placed")
                    layout["components"][words[1]] = (words[2], float(match.group(1)), float(match.group(2)),
                                                      match.group(3))
            elif section == "VIAS":
                words = text.replace(";", " ").split()
                layout["vias"][words[1]] = {"rects": via_from_rules(words[1], words[2:]), "scale": "units"}
            elif section == "PINS":
                match = re.search(r"\+\s*NET\s+(\S+)", text)
                if match and match.group(1) in nets:
                    for port in text.split("+ PORT")[1:]:
                        at = placement.search(port)
                        if not at or at.group(3) != "N":
                            raise Failure(f"{path}: a pin of {match.group(1)} is not placed in N orientation")
                        x, y = float(at.group(1)), float(at.group(2))
                        for layer, *box in re.findall(
                                r"\+\s*LAYER\s+(\S+)\s+(?:MASK\s+\d+\s+)?(?:SPACING\s+\d+\s+|DESIGNRULEWIDTH\s+\d+\s+)?"
                                r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                            x1, y1, x2, y2 = (float(value) for value in box)
                            layout["rects"][match.group(1)].append((layer, x + x1, y + y1, x + x2, y + y2))
            elif section == "SPECIALNETS":
                words = text.split()
                if len(words) > 1 and words[1] in nets:
                    use = re.search(r"\+\s*USE\s+(\w+)", text)
                    layout["use"][words[1]] = use.group(1) if use else None
                    special_wiring(words[1], words, layout["rects"][words[1]], layout["placed"][words[1]])
    if layout["units"] is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in seen:
            raise Failure(f"{path}: no {name} section")
    for net in nets:
        if not layout["placed"][net]:
            raise Failure(f"{path}: no special wiring for {net}")
    return layout


# Geometry

def containing(rects, x0, y0, x1, y1, cell=GRID_CELL_UM):
    """Pairs of segment and rectangle where the rectangle holds both ends of the segment."""
    rects = np.asarray(rects, dtype=np.float64).reshape(-1, 4)
    if len(rects) == 0 or len(x0) == 0:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)

    # Bucket the rectangles on a coarse grid
    low_x = np.floor(rects[:, 0] / cell).astype(np.int64)
    low_y = np.floor(rects[:, 1] / cell).astype(np.int64)
    span_x = np.floor(rects[:, 2] / cell).astype(np.int64) - low_x + 1
    counts = span_x * (np.floor(rects[:, 3] / cell).astype(np.int64) - low_y + 1)
    owner = np.repeat(np.arange(len(rects)), counts)
    local = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    cell_x = np.repeat(low_x, counts) + local % np.repeat(span_x, counts)
    cell_y = np.repeat(low_y, counts) + local // np.repeat(span_x, counts)
    keys = (cell_x + (1 << 20)) << 24 | (cell_y + (1 << 20))
    order = np.argsort(keys, kind="stable")
    keys, owner = keys[order], owner[order]

    # Test the rectangles of each segment's middle cell
    middle_x = np.floor((x0 + x1) / 2 / cell).astype(np.int64)
    middle_y = np.floor((y0 + y1) / 2 / cell).astype(np.int64)
    wanted = (middle_x + (1 << 20)) << 24 | (middle_y + (1 << 20))
    first = np.searchsorted(keys, wanted, "left")
    found = np.searchsorted(keys, wanted, "right") - first
    segment = np.repeat(np.arange(len(x0)), found)
    rect = owner[np.repeat(first, found) + np.arange(found.sum()) - np.repeat(np.cumsum(found) - found, found)]
    box = rects[rect]
    holds = np.ones(len(segment), dtype=bool)
    for xs, ys in ((x0, y0), (x1, y1)):
        holds &= (box[:, 0] - EPSILON <= xs[segment]) & (xs[segment] <= box[:, 2] + EPSILON)
        holds &= (box[:, 1] - EPSILON <= ys[segment]) & (ys[segment] <= box[:, 3] + EPSILON)
    return segment[holds], rect[holds]


def segment_widths(rects, x0, y0, x1, y1, along_x):
    """Width of each segment across the widest rectangle that holds it, 0 where none does."""
    rects = np.asarray(rects, dtype=np.float64).reshape(-1, 4)
    widths = np.zeros(len(x0))
    segment, rect = containing(rects, x0, y0, x1, y1)
    box = rects[rect]
    np.maximum.at(widths, segment, np.where(along_x[segment], box[:, 3] - box[:, 1], box[:, 2] - box[:, 0]))
    return widths


def touching_groups(rects, cell):
    """Group label of each rectangle, rectangles that overlap or touch sharing one."""
    cells = {}
    for index, (x1, y1, x2, y2) in enumerate(rects / cell):
        for cell_x in range(int(np.floor(x1)), int(np.floor(x2)) + 1):
            for cell_y in range(int(np.floor(y1)), int(np.floor(y2)) + 1):
                cells.setdefault((cell_x, cell_y), []).append(index)
    pairs = set()
    for members in cells.values():
        for i, first in enumerate(members):
            for second in members[i + 1:]:
                a, b = rects[first], rects[second]
                if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                    pairs.add((first, second))
    pairs = np.array(sorted(pairs), dtype=np.int64).reshape(-1, 2)
    links = sparse.coo_matrix((np.ones(len(pairs)), (pairs[:, 0], pairs[:, 1])), shape=(len(rects), len(rects)))
    return csgraph.connected_components(links, directed=False)[1]


def slice_union(rects, along_x):
    """Rectangles that the check cuts the union of touching rectangles into.

    The check slices every merged shape across the layer's direction at each
    step of its outline, as Boost.Polygon's rectangle formation does, so a
    horizontal layer is swept along x and cut at every x where its outline
    bends. Each open or formed rectangle is held as (low, start, high, end),
    low and high across the sweep and start and end along it.
    """
    major = (0, 2) if along_x else (1, 3)
    minor = (1, 3) if along_x else (0, 2)
    stops = np.unique(rects[:, minor])
    first = np.searchsorted(stops, rects[:, minor[0]])
    last = np.searchsorted(stops, rects[:, minor[1]])
    events = {}
    for index, rect in enumerate(rects):
        events.setdefault(rect[major[0]], []).append((first[index], last[index], 1))
        events.setdefault(rect[major[1]], []).append((first[index], last[index], -1))
    cover = np.zeros(max(len(stops) - 1, 1), dtype=np.int64)
    scan, formed, current = [], [], None

    def process(low, high, at):
        nonlocal current
        done = False
        i = bisect.bisect_left(scan, (low, low, high, high))
        while (i == len(scan) or scan[i][0] > low) and i != 0:
            i -= 1
        while i < len(scan) and scan[i][0] <= high:
            rect = scan[i]
            if rect[2] < low:
                i += 1
                continue
            if rect[1] < at:
                formed.append((rect[0], rect[1], rect[2], at))
            del scan[i]
            if rect[0] <= low and high <= rect[2]:
                if rect[0] < low:
                    bisect.insort(scan, (rect[0], at, low, at))
                if rect[2] > high:
                    bisect.insort(scan, (high, at, rect[2], at))
                return

            # Merge an edge that only meets the open rectangle into the current one
            following = scan[i] if i < len(scan) else None
            if current is None:
                current = [min(rect[0], low), at, max(rect[2], high), at]
            elif current[2] >= low:
                if not done and current[2] > low:
                    bisect.insort(scan, (current[0], current[1], low, current[3]))
                    current = [high, current[1], current[2], current[3]] if current[2] > high else None
                else:
                    current[2] = max(high, rect[2])
            else:
                bisect.insort(scan, tuple(current))
                current = [min(rect[0], low), at, max(rect[2], high), at]
            i = bisect.bisect_left(scan, following) if following is not None else len(scan)
            done = True
        if done:
            return
        if current is not None:
            if current[3] == at and current[2] >= low:
                if current[2] > low:
                    bisect.insort(scan, (current[0], current[1], low, current[3]))
                    current = [high, current[1], current[2], current[3]] if current[2] > high else None
                else:
                    current[2] = high
                return
            bisect.insort(scan, tuple(current))
            current = None
        bisect.insort(scan, (low, at, high, at))

    for at in sorted(events):
        if current is not None:
            bisect.insort(scan, tuple(current))
            current = None
        before = cover > 0
        for start, end, step in events[at]:
            cover[start:end] += step
        change = (cover > 0).astype(np.int64) - before

        # Take the outline's edges here as runs of one sense, low to high
        bends = np.flatnonzero(np.diff(np.concatenate([[0], change, [0]])))
        for start, end in zip(bends[:-1], bends[1:]):
            if change[start] != 0:
                process(int(stops[start]), int(stops[end]), at)
    if scan or current is not None:
        raise Failure("shape slicing left rectangles open")
    formed = np.array(formed, dtype=np.int64).reshape(-1, 4)
    return formed[:, [1, 0, 3, 2]] if along_x else formed


def check_rectangles(rects, units, along_x):
    """The check's shapes of one layer in DEF units, from the net's rectangles in microns."""
    rects = np.rint(np.asarray(rects, dtype=np.float64).reshape(-1, 4) * units).astype(np.int64)
    rects = np.column_stack([np.minimum(rects[:, 0], rects[:, 2]), np.minimum(rects[:, 1], rects[:, 3]),
                             np.maximum(rects[:, 0], rects[:, 2]), np.maximum(rects[:, 1], rects[:, 3])])
    rects = np.unique(rects[(rects[:, 2] > rects[:, 0]) & (rects[:, 3] > rects[:, 1])], axis=0)
    if len(rects) == 0:
        return rects

    # Drop the rectangles that lie inside another one
    cell = GRID_CELL_UM * units
    segment, holder = containing(rects.astype(np.float64), *rects.T.astype(np.float64), cell=cell)
    inside = np.zeros(len(rects), dtype=bool)
    inside[segment[segment != holder]] = True
    rects = rects[~inside]

    # Slice each group of touching rectangles as one shape
    labels = touching_groups(rects, cell)
    sizes = np.bincount(labels)
    pieces = [rects[sizes[labels] == 1]]
    for label in np.flatnonzero(sizes > 1):
        pieces.append(slice_union(rects[labels == label], along_x))
    return np.concatenate(pieces)


def merge_owners(nodes, rects, points, radius, units, threads, neighbours=64):
    """Index of the node that takes each cut when the check merges nearby nodes, all in DEF units.

    Within each of its shapes the check first visits the nodes that lie on
    more than one shape, then those on the shape's centre lines, then the
    rest, each group in (x, y) order. A visited node that is still left
    takes every node left in the square of the merge radius around it,
    except nodes on more than one shape, which stay. So a cut goes to the
    first node of its own shape in that order whose square holds it, and a
    cut on more than one shape stays where it is.
    """
    cell = GRID_CELL_UM * units
    boxes = rects.astype(np.float64)

    def holders(xs, ys):
        point, rect = containing(boxes, xs, ys, xs, ys, cell=cell)
        count = np.bincount(point, minlength=len(xs))
        first = np.full(len(xs), -1, dtype=np.int64)
        first[point[::-1]] = rect[::-1]
        return count, first

    node_x, node_y = nodes[:, 0].astype(np.float64), nodes[:, 1].astype(np.float64)
    node_count, node_rect = holders(node_x, node_y)
    if (node_count == 0).any():
        missing = int(np.argmax(node_count == 0))
        raise Failure(f"{int((node_count == 0).sum())} via nodes lie on no shape of their metal, the first at "
                      f"({node_x[missing] / units:.4f}, {node_y[missing] / units:.4f})")
    own = rects[node_rect]
    centre = (nodes[:, 0] == (own[:, 0] + own[:, 2]) // 2) | (nodes[:, 1] == (own[:, 1] + own[:, 3]) // 2)
    rank = np.empty(len(nodes), dtype=np.int64)
    rank[np.lexsort((nodes[:, 1], nodes[:, 0]))] = np.arange(len(nodes))
    rank += len(nodes) * np.where(node_count > 1, 0, np.where(centre, 1, 2))

    point_x, point_y = points[:, 0].astype(np.float64), points[:, 1].astype(np.float64)
    point_count, point_rect = holders(point_x, point_y)
    if (point_count == 0).any():
        stray = int(np.argmax(point_count == 0))
        raise Failure(f"{int((point_count == 0).sum())} cuts lie on no shape of their metal, the first at "
                      f"({point_x[stray] / units:.4f}, {point_y[stray] / units:.4f})")
    tree = cKDTree(nodes.astype(np.float64))
    chosen = np.empty(len(points), dtype=np.int64)
    outside = np.zeros(len(points), dtype=bool)

    def choose(rows, count):
        distance, found = tree.query(points[rows], k=count, p=np.inf, distance_upper_bound=radius + 0.5,
                                     workers=threads)
        distance, found = distance.reshape(len(distance), -1), found.reshape(len(found), -1)
        valid = np.isfinite(distance)
        full = valid[:, -1] if count < len(nodes) else np.zeros(len(rows), dtype=bool)
        safe = np.where(valid, found, 0)
        box = rects[point_rect[rows]][:, None, :]
        valid &= ((box[..., 0] <= nodes[safe, 0]) & (nodes[safe, 0] <= box[..., 2])
                  & (box[..., 1] <= nodes[safe, 1]) & (nodes[safe, 1] <= box[..., 3]))
        shared = point_count[rows] > 1
        valid[shared] &= distance[shared] == 0
        score = np.where(valid, rank[safe], np.iinfo(np.int64).max)
        chosen[rows] = safe[np.arange(len(safe)), np.argmin(score, axis=1)]
        outside[rows] = ~valid.any(axis=1)
        return rows[full]

    # Look wider only where the first look was full, in slices to keep the tables small
    for start in range(0, len(points), 100000):
        crowded = choose(np.arange(start, min(start + 100000, len(points))), min(16, len(nodes)))
        if len(crowded) and len(choose(crowded, min(neighbours, len(nodes)))):
            raise Failure(f"more than {neighbours} nodes within {radius / units} um of a cut")
    if outside.any():
        chosen[outside] = tree.query(points[outside], workers=threads)[1]
    return chosen, int(outside.sum())


# Grid of one net

class Grid:
    """Resistors of the check and their nodes."""

    def __init__(self, net, folder, stack):
        layers, values = read_currents(folder / f"{net}.current.csv", stack)
        self.resistors = layers.shape[1]

        # Put the lower layer first
        swap = layers[0] > layers[1]
        layers[:, swap] = layers[::-1, swap]
        values[:4, swap] = values[[2, 3, 0, 1]][:, swap]
        self.layer0, self.layer1 = layers
        self.x0, self.y0, self.x1, self.y1, self.check_current = values
        self.is_via = self.layer0 != self.layer1
        if (self.layer1[self.is_via] - self.layer0[self.is_via] != 2).any():
            raise Failure(f"{net}: via resistor that skips a layer of the stack")

        # Number the nodes
        keys = np.concatenate([self.key(self.layer0, self.x0, self.y0), self.key(self.layer1, self.x1, self.y1)])
        unique, inverse = np.unique(keys, return_inverse=True)
        self.node_a, self.node_b = inverse[:self.resistors], inverse[self.resistors:]
        if (self.node_a == self.node_b).any():
            raise Failure(f"{net}: resistor with both ends on one node")
        self.nodes = len(unique)
        self.node_layer = unique >> 56
        self.node_x = (((unique >> 28) & ((1 << 28) - 1)) - (1 << 27)) / 1e4
        self.node_y = ((unique & ((1 << 28) - 1)) - (1 << 27)) / 1e4
        self.trees = {}

    @staticmethod
    def key(layer, x, y):
        # Coordinates come with 4 decimals in um, so keys count 0.1 nm
        xs = np.rint(x * 1e4).astype(np.int64) + (1 << 27)
        ys = np.rint(y * 1e4).astype(np.int64) + (1 << 27)
        if (xs < 0).any() or (ys < 0).any() or (xs >> 28).any() or (ys >> 28).any():
            raise Failure("node coordinate out of range")
        return layer << 56 | xs << 28 | ys

    def tree(self, layer):
        if layer not in self.trees:
            on_layer = np.flatnonzero(self.node_layer == layer)
            if len(on_layer) == 0:
                raise Failure(f"no grid node on layer index {layer}")
            self.trees[layer] = (on_layer, cKDTree(np.column_stack([self.node_x[on_layer], self.node_y[on_layer]])))
        return self.trees[layer]


def net_shapes(net, layout, kit, stack):
    """Metal rectangles of the net in microns by layer, and its placed vias."""
    units = layout["units"]
    shapes = {}
    for layer, *box in layout["rects"][net]:
        shapes.setdefault(layer, []).append(tuple(value / units for value in box))
    vias = {}
    for name, x, y in layout["placed"][net]:
        if name not in vias:
            definition = layout["vias"].get(name) or kit["vias"].get(name)
            if definition is None:
                raise Failure(f"{net}: via {name} is defined in neither the DEF nor the LEFs")
            scale = 1.0 if definition["scale"] == "microns" else 1 / units
            rects = [(layer, *(value * scale for value in box)) for layer, *box in definition["rects"]]
            vias[name] = via_shapes(name, rects, stack, kit["cut_classes"])
        vias[name]["at"].append((x / units, y / units))
    for via in vias.values():
        via["at"] = np.array(via["at"])
        for layer, rects in via["metal"].items():
            for x1, y1, x2, y2 in rects:
                shapes.setdefault(layer, []).extend(
                    map(tuple, np.column_stack([via["at"][:, 0] + x1, via["at"][:, 1] + y1,
                                                via["at"][:, 0] + x2, via["at"][:, 1] + y2])))
    return shapes, list(vias.values())


def tie_pins(net, grid, pins, layout, kit, stack, shapes, threads):
    """Node of each instance pin, and the ties of the macros' pin shapes."""
    units = layout["units"]
    pin_node = np.empty(len(pins), dtype=np.int64)
    macros, ties = {}, []
    for number, (instance, terminal, _, _, _, _) in enumerate(pins):
        if instance not in layout["components"]:
            continue
        master, origin_x, origin_y, orient = layout["components"][instance]
        rects = [place(rect[1:], (origin_x / units, origin_y / units), orient, kit["macros"][master]["size"])
                 + (rect[0],) for rect in kit["macros"][master]["pins"].get(terminal, [])]
        if not rects:
            raise Failure(f"{net}: macro {master} has no pin {terminal}")
        base = grid.nodes + len(macros)
        macros[instance] = {"node": base, "master": master, "rects": rects}
        pin_node[number] = base

        # Tie each pin shape at the grid node nearest its centre
        for low_x, low_y, high_x, high_y, layer in rects:
            shapes.setdefault(layer, []).append((low_x, low_y, high_x, high_y))
            on_layer, tree = grid.tree(stack.index(layer))
            node = on_layer[tree.query(((low_x + high_x) / 2, (low_y + high_y) / 2))[1]]
            if not (low_x - EPSILON <= grid.node_x[node] <= high_x + EPSILON
                    and low_y - EPSILON <= grid.node_y[node] <= high_y + EPSILON):
                raise Failure(f"{net}: no grid node on the {layer} pin shape of {instance} at "
                              f"({(low_x + high_x) / 2:.4f}, {(low_y + high_y) / 2:.4f})")
            ties.append((base, node))

    # Put each cell pin on the nearest node of its layer
    cells = np.array([number for number, row in enumerate(pins) if row[0] not in macros])
    layer_names = {row[2] for row in pins if row[0] not in macros}
    if len(layer_names) != 1 or next(iter(layer_names)) not in stack:
        raise Failure(f"{net}: cell pins on layers {sorted(layer_names)}, expected one layer of the stack")
    on_layer, tree = grid.tree(stack.index(layer_names.pop()))
    distance, nearest = tree.query(np.array([(pins[i][3], pins[i][4]) for i in cells]), workers=threads)
    if distance.max() > 0.5:
        far = cells[int(np.argmax(distance))]
        raise Failure(f"{net}: pin of {pins[far][0]} is {distance.max():.3f} um from the grid; "
                      f"is it a block without a LEF?")
    pin_node[cells] = on_layer[nearest]
    say(f"{net}: {len(macros)} macros tied over {len(ties)} pin shapes, "
        f"cell pins up to {distance.max():.3f} um from a grid node")
    return pin_node, macros, np.array(ties, dtype=np.int64).reshape(-1, 2)


def node_pitch(net, metal, kit, units):
    """Merge pitch of a metal in DEF units."""
    if metal not in kit["pitches"]:
        raise Failure(f"{net}: no PITCH for {metal} in the LEFs")
    return int(min(MERGE_LIMIT_UM * units, MERGE_PITCHES * max(1, round(kit["pitches"][metal] * units))))


def via_nodes(net, via, kit, units):
    """Points in DEF units where the check puts the nodes of a placed via, and the cuts each stands for."""
    at = np.rint(via["at"] * units).astype(np.int64)

    # The check takes a via narrower than the merge pitch of both its metals as one node at its origin
    smallest = min(node_pitch(net, via["bottom"], kit, units), node_pitch(net, via["top"], kit, units))
    if round(via["extent"] * units) < smallest:
        return at, np.full(len(at), via["weights"].sum())

    # A cut centre can fall on half a DEF unit, and the check rounds it down
    doubled = np.rint(2 * (at[:, None] + via["centres"][None] * units)).astype(np.int64)
    return np.floor_divide(doubled, 2).reshape(-1, 2), np.tile(via["weights"], len(at))


def count_cuts(net, grid, vias, shapes, kit, stack, units, threads):
    """Cuts of the DEF's vias that each via resistor of the check holds."""
    cuts = np.zeros(grid.resistors)
    sliced = {}
    for cut_index in np.unique(grid.layer0[grid.is_via] + 1):
        chosen = np.flatnonzero(grid.is_via & (grid.layer0 + 1 == cut_index))
        placed = [via for via in vias if stack.index(via["cut"]) == cut_index]
        if not placed:
            raise Failure(f"{net}: no placed via on {stack[cut_index]}")
        spots = [via_nodes(net, via, kit, units) for via in placed]
        points = np.concatenate([points for points, _ in spots])
        weights = np.concatenate([weights for _, weights in spots])
        single = sum(len(via["at"]) for via, (points_of_via, _) in zip(placed, spots)
                     if len(via["centres"]) > 1 and len(points_of_via) == len(via["at"]))

        # Find the nodes each cut was merged into, on each metal by itself
        ends = []
        for end_nodes, metal in ((grid.node_a[chosen], stack[cut_index - 1]),
                                 (grid.node_b[chosen], stack[cut_index + 1])):
            if kit["directions"].get(metal) not in ("HORIZONTAL", "VERTICAL"):
                raise Failure(f"{net}: no DIRECTION for {metal} in the LEFs")
            if metal not in sliced:
                sliced[metal] = check_rectangles(shapes.get(metal, []), units, kit["directions"][metal] == "HORIZONTAL")
            radius = node_pitch(net, metal, kit, units) // 2
            candidates = np.unique(end_nodes)
            at = np.column_stack([np.rint(grid.node_x[candidates] * units), np.rint(grid.node_y[candidates] * units)])
            try:
                owner, outside = merge_owners(at.astype(np.int64), sliced[metal], points, radius, units, threads)
            except Failure as error:
                raise Failure(f"{net}: {stack[cut_index]} on {metal}: {error}") from None
            ends.append(candidates[owner])
            if outside:
                say(f"{net}: {outside} {stack[cut_index]} cuts farther than {radius / units} um from a {metal} node "
                    f"of their shape, given to the nearest")

        # Give each cut to the resistor between those two nodes
        pairs = grid.node_a[chosen] * grid.nodes + grid.node_b[chosen]
        order = np.argsort(pairs)
        wanted = ends[0] * grid.nodes + ends[1]
        slot = np.clip(np.searchsorted(pairs[order], wanted), 0, len(order) - 1)
        matched = pairs[order][slot] == wanted
        np.add.at(cuts, chosen[order[slot[matched]]], weights[matched])

        # Share any other cut over the resistors of its lower node
        if not matched.all():
            stray = np.bincount(ends[0][~matched], weights=weights[~matched], minlength=grid.nodes)
            fanout = np.bincount(grid.node_a[chosen], minlength=grid.nodes)
            cuts[chosen] += stray[grid.node_a[chosen]] / fanout[grid.node_a[chosen]]
        empty = int((cuts[chosen] == 0).sum())
        say(f"{net}: {stack[cut_index]} {weights.sum():.0f} cuts at {len(points)} nodes ({single} arrays as one node) "
            f"over {len(chosen)} resistors, {100 * matched.mean():.1f} % on a resistor of their own nodes")
        if empty:
            raise Failure(f"{net}: {empty} {stack[cut_index]} resistors hold no cut of the DEF")
    return cuts


def segment_resistance(net, grid, cuts, shapes, ohms, stack):
    """Resistance of every resistor from the check's ohms list.

    The list holds what the check set on the kit's layers: sheet resistance
    in ohm per square for the metals and resistance per cut for the vias.
    A wire is as long as the larger offset of its nodes and as wide as the
    shape across it.
    """
    length = np.maximum(np.abs(grid.x1 - grid.x0), np.abs(grid.y1 - grid.y0))
    along_x = np.abs(grid.x1 - grid.x0) > np.abs(grid.y1 - grid.y0)
    width = np.zeros(grid.resistors)
    for layer in np.unique(grid.layer0[~grid.is_via]):
        chosen = np.flatnonzero(~grid.is_via & (grid.layer0 == layer))
        width[chosen] = segment_widths(shapes.get(stack[layer], []), grid.x0[chosen], grid.y0[chosen],
                                       grid.x1[chosen], grid.y1[chosen], along_x[chosen])
        missing = int((width[chosen] == 0).sum())
        common = np.unique(np.round(width[chosen], 3), return_counts=True)
        say(f"{net}: {stack[layer]} {len(chosen)} segments, widths " + ", ".join(
            f"{value:g} um x{count}" for value, count in zip(*common) if value > 0))
        if missing:
            raise Failure(f"{net}: {missing} {stack[layer]} segments lie in no shape of the DEF or LEFs")
    sheet = np.array([ohms[name] for name in stack])
    cut_level = np.minimum(grid.layer0 + 1, len(stack) - 1)
    resistance = np.where(grid.is_via, sheet[cut_level] / np.where(cuts > 0, cuts, 1),
                          sheet[grid.layer0] * length / np.where(width > 0, width, 1))
    if (resistance <= 0).any():
        raise Failure(f"{net}: resistor of zero ohms; is a layer missing from the ohms list?")
    return resistance


def solve(net, matrix, source, injection, target):
    """Node voltages with the sources held at the net's voltage."""
    parts, label = csgraph.connected_components(matrix, directed=False)
    fed = np.zeros(parts, dtype=bool)
    fed[label[source]] = True
    if not fed.all():
        raise Failure(f"{net}: {int((~fed[label]).sum())} nodes have no path to a source")
    free = np.flatnonzero(~source)
    voltage = np.full(len(source), target)
    rows = matrix[free]
    right = injection[free] - rows[:, np.flatnonzero(source)] @ voltage[source]
    say(f"{net}: solving {len(free)} nodes")
    voltage[free] = splu(rows[:, free].tocsc(), permc_spec="MMD_AT_PLUS_A").solve(right)
    if not np.isfinite(voltage).all():
        raise Failure(f"{net}: the solve gave non-finite voltages")
    return voltage


def steepest_path(net, edge_a, edge_b, voltage, source, start, toward):
    """Edges from the start node to a source, each time over the largest change of voltage."""
    ends = np.concatenate([edge_a, edge_b])
    order = np.argsort(ends, kind="stable")
    others = np.concatenate([edge_b, edge_a])[order]
    edges = np.concatenate([np.arange(len(edge_a))] * 2)[order]
    first = np.searchsorted(ends[order], np.arange(len(voltage) + 1))
    node, path = start, []
    while not source[node]:
        neighbours = others[first[node]:first[node + 1]]
        change = toward * (voltage[neighbours] - voltage[node])
        best = int(np.argmax(change))
        if change[best] <= 0:
            raise Failure(f"{net}: the path stops before a source")
        path.append((int(edges[first[node] + best]), float(change[best])))
        node = int(neighbours[best])
    return path


def analyse(net, run, layout, kit, threads):
    folder = run / "ir"
    check = read_check_script(folder / f"{net}.tcl")
    figures = read_check_log(folder / f"{net}.log")
    stack, supply, units = check["stack"], check["volts"], layout["units"]
    if layout["use"].get(net) not in ("POWER", "GROUND"):
        raise Failure(f"{net}: the special net is neither USE POWER nor USE GROUND")
    ground = layout["use"][net] == "GROUND"
    target = 0.0 if ground else supply
    say(f"{net}: {len(check['watts'])} instance powers, {len(check['sources'])} source boxes, "
        f"supply {supply} V, net at {target} V")
    say(f"{net}: ohms list " + ", ".join(f"{name} {value:g}" for name, value in check["ohms"].items()))

    # Read the check's grid and the layout around it
    grid = Grid(net, folder, stack)
    if grid.resistors != int(figures["resistors"]):
        raise Failure(f"{net}: {grid.resistors} resistors in the CSV, {int(figures['resistors'])} in the log")
    say(f"{net}: {grid.resistors} resistors over {grid.nodes} nodes read")
    shapes, vias = net_shapes(net, layout, kit, stack)
    for layer, *box in check["sources"]:
        shapes.setdefault(layer, []).append(tuple(value / units for value in box))
    pins = read_voltages(folder / f"{net}.voltage.csv")
    say(f"{net}: {len(pins)} instance pins read")
    pin_node, macros, ties = tie_pins(net, grid, pins, layout, kit, stack, shapes, threads)

    # Give every resistor its resistance
    cuts = count_cuts(net, grid, vias, shapes, kit, stack, units, threads)
    resistance = segment_resistance(net, grid, cuts, shapes, check["ohms"], stack)
    level = np.where(grid.is_via, grid.layer0 + 1, grid.layer0)

    # Build the conductance matrix with the macro ties
    total = grid.nodes + len(macros)
    edge_a = np.concatenate([grid.node_a, ties[:, 0]])
    edge_b = np.concatenate([grid.node_b, ties[:, 1]])
    conductance = np.concatenate([1 / resistance, np.full(len(ties), 1 / TIE_OHMS)])
    edge_level = np.concatenate([level, np.full(len(ties), len(stack))])
    matrix = sparse.coo_matrix((np.concatenate([conductance, conductance, -conductance, -conductance]),
                                (np.concatenate([edge_a, edge_b, edge_a, edge_b]),
                                 np.concatenate([edge_a, edge_b, edge_b, edge_a]))), shape=(total, total)).tocsr()

    # Hold every grid node inside a source box at the net's voltage
    source = np.zeros(total, dtype=bool)
    for layer, *box in check["sources"]:
        low_x, low_y, high_x, high_y = (value / units for value in box)
        source[:grid.nodes] |= ((grid.node_layer == stack.index(layer))
                                & (grid.node_x >= low_x - EPSILON) & (grid.node_x <= high_x + EPSILON)
                                & (grid.node_y >= low_y - EPSILON) & (grid.node_y <= high_y + EPSILON))
    if not source.any():
        raise Failure(f"{net}: no grid node inside the source boxes")

    # Draw P over the supply at each instance, shared over its pins
    injection = np.zeros(total)
    share = {}
    for row in pins:
        share[row[0]] = share.get(row[0], 0) + 1
    drawn = 0.0
    for number, row in enumerate(pins):
        power = check["watts"].get(row[0].replace("\\", ""), 0.0)
        injection[pin_node[number]] += (1 if ground else -1) * power / supply / share[row[0]]
        drawn += power / share[row[0]]
    say(f"{net}: {int(source.sum())} source nodes, {drawn * 1e3:.2f} mW drawn at the pins")

    # Solve and compare the worst pin with the check's own figure
    voltage = solve(net, matrix, source, injection, target)
    drops = np.abs(voltage[pin_node] - target)
    worst = int(np.argmax(drops))
    listed = np.abs(np.array([row[5] for row in pins]) - target)
    mismatch = abs(drops[worst] - figures["drop"]) / figures["drop"]
    say(f"{net}: worst drop {drops[worst] * 1e3:.2f} mV ({100 * drops[worst] / supply:.2f} %) at {pins[worst][0]} "
        f"({pins[worst][3]:.3f}, {pins[worst][4]:.3f}); the check gives {figures['drop'] * 1e3:.2f} mV "
        f"({figures['percent']:.2f} %), and {listed.max() * 1e3:.2f} mV at {pins[int(np.argmax(listed))][0]} "
        f"in its pin list")
    if mismatch > AGREEMENT:
        raise Failure(f"{net}: worst drop {drops[worst] * 1e3:.2f} mV is {100 * mismatch:.1f} % off the check's "
                      f"{figures['drop'] * 1e3:.2f} mV, more than {100 * AGREEMENT:.0f} %")

    # Compare the currents with the check's, level by level
    current = conductance * np.abs(voltage[edge_a] - voltage[edge_b])
    carrying = grid.check_current > 1e-6
    ratio = current[:grid.resistors][carrying] / grid.check_current[carrying]
    say(f"{net}: resistor currents over the check's above 1 uA, median " + ", ".join(
        f"{stack[value]} {np.median(ratio[level[carrying] == value]):.3f}"
        for value in np.unique(level[carrying])))

    # Follow the steepest path and sum it by level
    path = steepest_path(net, edge_a, edge_b, voltage, source, int(pin_node[worst]), -1.0 if ground else 1.0)
    own = macros.get(pins[worst][0])
    by_level = np.zeros(len(stack) + 1)
    in_pins, pin_layer = 0.0, None
    for edge, change in path:
        if own and edge < grid.resistors and not grid.is_via[edge]:
            layer = stack[grid.layer0[edge]]
            xs = (grid.x0[edge], grid.x1[edge])
            ys = (grid.y0[edge], grid.y1[edge])
            if any(layer == rect[4] and rect[0] - EPSILON <= min(xs) and max(xs) <= rect[2] + EPSILON
                   and rect[1] - EPSILON <= min(ys) and max(ys) <= rect[3] + EPSILON for rect in own["rects"]):
                in_pins += change
                pin_layer = layer
                continue
        by_level[edge_level[edge]] += change
    power = np.bincount(edge_level, weights=current ** 2 / conductance, minlength=len(stack) + 1)
    say(f"{net}: path of {len(path)} segments from {pins[worst][0]} to a source")
    metals = sorted({int(value) for value in grid.layer0} | {int(value) for value in grid.layer1})
    return {"net": net, "instance": pins[worst][0], "drop": float(drops[worst]), "supply": supply,
            "check": figures["drop"], "levels": stack[metals[0]:metals[-1] + 1], "stack": stack,
            "path": by_level, "power": power, "pins": in_pins, "pin_layer": pin_layer,
            "master": own["master"] if own else None, "segments": len(path)}


def print_table(result):
    total = result["drop"]
    print()
    print(f"{result['net']}: {total * 1e3:.2f} mV ({100 * total / result['supply']:.2f} %) at "
          f"{result['instance']}, the check {result['check'] * 1e3:.2f} mV, path of {result['segments']} segments")
    print(f"{'level':<16}{'drop mV':>9}{'share %':>9}{'net I2R mW':>12}")
    rows = [(name, result["path"][result["stack"].index(name)], result["power"][result["stack"].index(name)])
            for name in result["levels"]]
    rows.append(("pin ties", result["path"][-1], result["power"][-1]))
    for name, drop, power in rows:
        print(f"{name:<16}{drop * 1e3:>9.3f}{100 * drop / total:>9.1f}{power * 1e3:>12.4f}")
    if result["pin_layer"]:
        label = f"{result['pin_layer']} macro pins"
        print(f"{label:<16}{result['pins'] * 1e3:>9.3f}{100 * result['pins'] / total:>9.1f}{'':>12}")
    summed = result["path"].sum() + result["pins"]
    print(f"{'total':<16}{summed * 1e3:>9.3f}{100 * summed / total:>9.1f}{result['power'].sum() * 1e3:>12.4f}")
    if result["pin_layer"]:
        print(f"The {result['pin_layer']} row leaves out the pin shapes of {result['master']} itself, "
              f"which have their own row.")


def default_lefs():
    design = json.loads(read_text(ROOT / "design.json"))
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = str(Path(os.environ["FLOW_HOME"]) / "platforms" / design["platform"])
    if not platform:
        raise Failure("set PLATFORM_DIR or FLOW_HOME, or name the LEFs with --lef")
    return [Path(platform) / "lef" / TECH_LEF] + [Path(platform) / "lef" / f"{macro}.lef"
                                                   for macro in design.get("macros", [])]


def main():
    parser = argparse.ArgumentParser(description="Split the static IR drop of a sign-off run's ir check by "
                                                 "metal and via level along the worst pin's steepest path.")
    parser.add_argument("run", type=Path, help="sign-off run folder, holding ir/")
    parser.add_argument("--def", dest="def_file", type=Path, help="layout DEF (default: RUN/layout/final.def)")
    parser.add_argument("--lef", type=Path, action="append",
                        help="technology or macro LEF, repeatable (default: the kit's technology LEF and the "
                             "design's SRAMs)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    try:
        lefs = arguments.lef or default_lefs()
        kit = {"pitches": {}, "directions": {}, "cut_classes": {}, "vias": {}, "macros": {}}
        for lef in lefs:
            read_lef(lef, kit)
        say(f"{len(lefs)} LEFs read, {len(kit['macros'])} block macros, {len(kit['vias'])} fixed vias")
        def_file = arguments.def_file or arguments.run / "layout" / "final.def"
        layout = read_def(def_file, arguments.nets, kit["macros"])
        say(f"{def_file} read, {layout['units']} units per um, {len(layout['components'])} macros placed")
        results = [analyse(net, arguments.run, layout, kit, arguments.threads) for net in arguments.nets]
    except Failure as error:
        print(f"FAIL {error}", flush=True)
        return 1
    for result in results:
        print_table(result)
    print()
    say(f"PASS worst drops within {100 * AGREEMENT:.0f} % of the check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
