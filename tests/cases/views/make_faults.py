#!/usr/bin/env python3
# Bad copies of the hand-off views for the views check

import argparse
import re
import sys
from pathlib import Path


def block(text, head, start=0):
    """Return the span of the braced group that opens with head, from its head to its closing brace."""
    begin = text.find(head, start)
    if begin < 0:
        raise KeyError(f"no {head}")
    depth = 0
    for position in range(text.index("{", begin), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return begin, position + 1
    raise ValueError(f"{head} is not closed")


def timing_group(text, pin, timing_type, early=False):
    """Return the span of a pin's timing group of a type, the early one (with sdf_cond) or the other."""
    pin_start, pin_end = block(text, f'pin("{pin}") {{')
    position = pin_start
    while True:
        start, end = block(text, "timing() {", position)
        if start > pin_end:
            raise KeyError(f"no {timing_type} group on {pin}")
        group = text[start:end]
        if f"timing_type : {timing_type};" in group and ("sdf_cond" in group) == early:
            return start, end
        position = end


def shift_values(group, table, delta):
    """Add delta to every number of one table of a timing group."""
    start, end = block(group, f"{table}(")
    values = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda match: f"{float(match.group(0)) + delta:g}",
                    group[start:end].split("values", 1)[1])
    return group[:start] + group[start:end].split("values", 1)[0] + "values" + values + group[end:]


def edit_group(text, pin, timing_type, table, delta, early=False):
    start, end = timing_group(text, pin, timing_type, early)
    return text[:start] + shift_values(text[start:end], table, delta) + text[end:]


def remove_group(text, pin, timing_type):
    start, end = timing_group(text, pin, timing_type)
    return text[:start] + text[end:]


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise ValueError(f"{old!r} occurs {text.count(old)} times")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True, help="folder for the bad copies")
    args = parser.parse_args()
    views = Path(args.views)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    slow = (views / "giau_pacd_ss.lib").read_text()
    fast = (views / "giau_pacd_ff.lib").read_text()
    lef = (views / "giau_pacd.lef").read_text()
    copies = {}

    # Liberty: one arc moved, one removed, a port, a clock flag, a capacitance and a period changed
    copies["setup_optimistic_ss.lib"] = edit_group(slow, "s_axis_tvalid", "setup_rising", "fall_constraint", -5.0)
    copies["output_late_ff.lib"] = edit_group(fast, "m_axis_tdata[31]", "rising_edge", "cell_rise", 15.0)
    copies["hold_missing_ss.lib"] = remove_group(slow, "ahb_hsel", "hold_rising")
    start, end = block(fast, 'pin("m_axis_tvalid") {')
    copies["port_missing_ff.lib"] = fast[:start] + fast[end:]
    start, end = block(fast, 'pin("scan_out[31]") {')
    copies["bus_bit_missing_ff.lib"] = fast[:start] + fast[end:]
    start, end = block(slow, 'pin("fab_clk") {')
    copies["clock_flag_ss.lib"] = slow[:start] + replace_once(slow[start:end], "clock : true;\n", "") + slow[end:]
    start, end = block(slow, 'pin("s_axis_tdata[23]") {')
    scaled = re.sub(r"(capacitance(?:_range)?\s*[:(]\s*)([\d.]+)(,\s*([\d.]+))?",
                    lambda match: match.group(1) + f"{1.5 * float(match.group(2)):.6f}"
                    + (f", {1.5 * float(match.group(4)):.6f}" if match.group(3) else ""), slow[start:end])
    copies["capacitance_ss.lib"] = slow[:start] + scaled + slow[end:]
    slow_period = re.search(r'pin\("core_clk"\).*?minimum_period;.*?values\("([\d.]+)"\)', slow, re.S).group(1)
    start, end = block(fast, 'pin("core_clk") {')
    core = re.sub(r'(minimum_period;.*?values\(")[\d.]+("\);.*?values\(")[\d.]+', rf"\g<1>{slow_period}\g<2>{slow_period}",
                  fast[start:end], count=1, flags=re.S)
    copies["min_period_ff.lib"] = fast[:start] + core + fast[end:]
    copies["unparsed_ss.lib"] = slow[: len(slow) // 2]

    # LEF: a pin off the edge, M5 open, M8 blocked, VDD without M9
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", lef)
    width, height = float(size.group(1)), float(size.group(2))
    start = lef.index("  PIN s_axis_tvalid\n")
    end = lef.index("  END s_axis_tvalid", start)
    pin = lef[start:end]
    rect = re.search(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", pin)
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    dx = 1.0 if x0 == 0 else -1.0 if x1 == width else 0.0
    dy = 0.0 if dx else 1.0 if y0 == 0 else -1.0
    moved = f"RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;"
    copies["pin_off_edge.lef"] = lef[:start] + pin.replace(rect.group(0), moved) + lef[end:]
    start = lef.index("\n  OBS\n")
    blockages, count = re.subn(r"    LAYER M5 ;\n     RECT[^\n]*\n", "", lef[start:], count=1)
    if count != 1:
        raise ValueError("no M5 blockage")
    copies["m5_open.lef"] = lef[:start] + blockages
    copies["m8_blocked.lef"] = replace_once(lef, "\n  OBS\n", f"\n  OBS\n    LAYER M8 ;\n     RECT  0 0 {width:g} {height:g} ;\n")
    start = lef.index("  PIN VDD")
    end = lef.index("  END VDD", start)
    supply, count = re.subn(r"      LAYER M9 ;\n(        RECT[^\n]*\n)+", "", lef[start:end], count=1)
    if count != 1:
        raise ValueError("no M9 shapes on VDD")
    copies["vdd_no_m9.lef"] = lef[:start] + supply + lef[end:]

    # SPEF: the wires of the s_axis_tvalid net left out
    spef = (views / "giau_pacd_ss.spef").read_text()
    index = re.search(r"^(\*\d+) s_axis_tvalid$", spef, re.M).group(1)
    section = re.search(rf"^\*D_NET {re.escape(index)} .*?^\*END\n", spef, re.M | re.S)
    spef_folder = out / "spef_net_missing"
    spef_folder.mkdir(exist_ok=True)
    (spef_folder / "giau_pacd_ss.spef").write_text(spef[: section.start()] + spef[section.end():])
    for item in views.iterdir():
        if item.is_file() and item.suffix != ".spef" and not (spef_folder / item.name).exists():
            (spef_folder / item.name).symlink_to(item.resolve())

    for name, text in copies.items():
        (out / name).write_text(text)
    print(f"views faults: wrote {len(copies) + 1} bad copies to {out}")


if __name__ == "__main__":
    try:
        main()
    except (KeyError, ValueError, OSError, AttributeError) as error:
        sys.exit(f"views faults: could not build the copies: {error}")
