"""Compare the pins of two LEF abstracts of one macro, such as the two speed grades of giau_pacd.

The macro's name, class, size and origin, and each pin's direction, use, layers and shapes must be
equal; so must the set of metal layers under the obstructions (threshold implant layers follow the
cells' threshold mix, which may differ between grades, and are left out). Each difference is printed, and any
difference, a missing macro or a line that the reader does not know ends with exit 1.

With --map, the abstract's signal pins are compared with a pin map of place_pin commands instead, such
as giau_pacd_s2's: the same pins, each with one shape of the map's layer, centre and size.
"""

import argparse
import re
import sys


class LefError(Exception):
    """A LEF file that this reader cannot take."""


def read_macro(path):
    """Return {size, class, origin, foreign, pins, obs_layers} of the one macro in a LEF file."""
    lines = []
    with open(path) as lef:
        for line in lef:
            line = line.split("#", 1)[0].strip()
            if line:
                lines.append(line)
    macro = None
    pins = {}
    obs_layers = set()
    pin = None
    layer = None
    in_port = False
    in_obs = False
    in_units = False
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        key = words[0]
        if in_units:
            in_units = key != "END"
            continue
        if macro is None:
            if key == "MACRO":
                macro = {"name": words[1], "pins": pins, "obs_layers": obs_layers}
            elif key == "UNITS":
                in_units = True
            elif key not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "END"):
                raise LefError(f"{path}: unknown line before the macro: {line}")
            continue
        if in_obs:
            if key == "LAYER":
                if re.fullmatch(r"M\d+", words[1]):
                    obs_layers.add(words[1])
            elif key == "END":
                in_obs = False
            elif key not in ("RECT", "POLYGON"):
                raise LefError(f"{path}: unknown line in OBS: {line}")
            continue
        if pin is not None:
            if in_port:
                if key == "LAYER":
                    layer = words[1]
                elif key in ("RECT", "POLYGON"):
                    if layer is None:
                        raise LefError(f"{path}: shape before a layer in pin {pin['name']}")
                    coords = tuple(round(float(value), 4) for value in words[1:])
                    pin["shapes"].append((layer, key, coords))
                elif key == "END":
                    in_port = False
                    layer = None
                else:
                    raise LefError(f"{path}: unknown line in a port of {pin['name']}: {line}")
            elif key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key == "SHAPE":
                pin["shape"] = words[1]
            elif key == "PORT":
                in_port = True
            elif key == "END":
                if len(words) < 2 or words[1] != pin["name"]:
                    raise LefError(f"{path}: pin {pin['name']} ends as {line}")
                pin["shapes"].sort()
                pins[pin["name"]] = pin
                pin = None
            else:
                raise LefError(f"{path}: unknown line in pin {pin['name']}: {line}")
            continue
        if key == "PIN":
            if words[1] in pins:
                raise LefError(f"{path}: pin {words[1]} given twice")
            pin = {"name": words[1], "direction": None, "use": None, "shape": None, "shapes": []}
        elif key == "OBS":
            in_obs = True
        elif key in ("CLASS", "SIZE", "ORIGIN", "FOREIGN", "SYMMETRY", "SITE"):
            macro[key.lower()] = " ".join(words[1:])
        elif key == "END" and len(words) > 1 and words[1] == macro["name"]:
            return macro
        elif key == "END" and len(words) == 2 and words[1] == "LIBRARY":
            break
        else:
            raise LefError(f"{path}: unknown line in macro {macro['name']}: {line}")
    raise LefError(f"{path}: no complete MACRO")


def compare(reference, other):
    """Return the differences between two macros as lines."""
    found = []
    for key in ("name", "class", "size", "origin", "foreign", "symmetry", "site"):
        if reference.get(key) != other.get(key):
            found.append(f"macro {key}: {reference.get(key)} against {other.get(key)}")
    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            found.append(f"pin {name}: missing from the second abstract")
            continue
        if name not in reference["pins"]:
            found.append(f"pin {name}: only in the second abstract")
            continue
        first = reference["pins"][name]
        second = other["pins"][name]
        for key in ("direction", "use", "shape"):
            if first[key] != second[key]:
                found.append(f"pin {name}: {key} {first[key]} against {second[key]}")
        if first["shapes"] != second["shapes"]:
            gone = [shape for shape in first["shapes"] if shape not in second["shapes"]]
            new = [shape for shape in second["shapes"] if shape not in first["shapes"]]
            found.append(f"pin {name}: shapes differ, first only {gone[:3]}, second only {new[:3]}")
    if reference["obs_layers"] != other["obs_layers"]:
        found.append(f"obstruction metal layers: {sorted(reference['obs_layers'])} against {sorted(other['obs_layers'])}")
    return found


def read_map(path):
    """Return {pin: (layer, "RECT", (x0, y0, x1, y1))} of a pin map's place_pin commands."""
    pins = {}
    pattern = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} "
                         r"-pin_size \{(\S+) (\S+)\}( -placed_status)?$")
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = pattern.fullmatch(line)
            if not match:
                raise LefError(f"{path}:{number}: not a place_pin command of a pin map: {line}")
            name, layer = match.group(1), match.group(2)
            x, y, width, height = (float(value) for value in match.group(3, 4, 5, 6))
            if name in pins:
                raise LefError(f"{path}:{number}: pin {name} placed twice")
            box = tuple(round(value, 4) for value in (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
            pins[name] = (layer, "RECT", box)
    return pins


def compare_map(placed, macro):
    """Return the differences between a pin map and the signal pins of a macro as lines."""
    found = []
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(placed) | set(signals)):
        if name not in signals:
            found.append(f"pin {name}: missing from the abstract")
        elif name not in placed:
            found.append(f"pin {name}: not in the pin map")
        elif signals[name]["shapes"] != [placed[name]]:
            found.append(f"pin {name}: shapes differ, map {placed[name]}, abstract {signals[name]['shapes'][:3]}")
    return found


def main_map(map_path, lef_path):
    """Compare an abstract with a pin map and return the exit status."""
    try:
        placed = read_map(map_path)
        macro = read_macro(lef_path)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"lef pins: FAIL, {error}")
        return 1
    if not placed:
        print(f"lef pins: FAIL, {map_path} places no pins")
        return 1
    found = compare_map(placed, macro)
    for line in found:
        print(f"FAIL  {line}")
    verdict = "FAIL" if found else "PASS"
    print(f"lef pins: {verdict}, {len(placed)} pins of {map_path} compared with macro {macro['name']} of size "
          f"{macro.get('size')}, {len(found)} differences ({lef_path})")
    return 1 if found else 0


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--map":
        parser = argparse.ArgumentParser(description=__doc__)
        parser.add_argument("--map", required=True, help="pin map of place_pin commands")
        parser.add_argument("abstract", help="LEF abstract to compare with it")
        args = parser.parse_args()
        return main_map(args.map, args.abstract)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF abstract of the reference grade")
    parser.add_argument("other", help="LEF abstract of the grade to compare")
    args = parser.parse_args()
    try:
        reference = read_macro(args.reference)
        other = read_macro(args.other)
    except (OSError, LefError, ValueError, IndexError) as error:
        print(f"lef pins: FAIL, {error}")
        return 1
    if not reference["pins"]:
        print(f"lef pins: FAIL, {args.reference} has no pins")
        return 1
    found = compare(reference, other)
    shapes = sum(len(pin["shapes"]) for pin in reference["pins"].values())
    for line in found:
        print(f"FAIL  {line}")
    verdict = "FAIL" if found else "PASS"
    print(f"lef pins: {verdict}, {len(reference['pins'])} pins with {shapes} shapes and size {reference['size']} "
          f"compared, {len(found)} differences ({args.reference} against {args.other})")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
