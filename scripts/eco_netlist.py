#!/usr/bin/env python3
# ECO target netlist

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*)\)")
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVx)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "H", "CON", "SN"}


def statements(text):
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    return [part + ";" for part in body.split(";") if part.strip()]


written_names = {}


def read_netlist(path):
    written_names.clear()
    text = Path(path).read_text()
    cells = {}
    order = []
    for statement in statements(text):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, written, body = match.groups()
        name = written[1:] if written.startswith("\\") else written
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
        written_names[name] = written
        order.append(name)
    return text, cells, order


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, master, pin)
    return drivers


# Follow a scan net back through buffers and inverter pairs to the flop or port that feeds it
def scan_source(net, drivers, where):
    seen = 0
    inversions = 0
    while net in drivers:
        name, master, pin = drivers[net]
        if SCAN_FLOP.match(master) and pin == "QN":
            if inversions % 2:
                raise SystemExit(f"eco_netlist: the scan path into {where} inverts")
            return ("flop", name)
        if INVERTER.match(master):
            inversions += 1
        elif not BUFFER.match(master):
            raise SystemExit(f"eco_netlist: {master} {name} drives the scan path into {where}")
        net = cells_by_name[name][1]["A"]
        seen += 1
        if seen > 64:
            raise SystemExit(f"eco_netlist: the scan path into {where} does not end")
    if re.match(r"^scan_in\[\d+\]$", net) and inversions % 2 == 0:
        return ("port", net)
    raise SystemExit(f"eco_netlist: the scan path into {where} starts at {net}, which is no flop or scan input")


def instance_text(master, name, pins):
    body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
    return f"  {master} {name} (\n{body}\n  );\n"


parser = argparse.ArgumentParser(description="Give the patched synthesis the scan flops, clock gate enables and chains of the routed layout")
parser.add_argument("synth", help="netlist of the patched RTL's synthesis")
parser.add_argument("layout", help="routed netlist the ECO starts from")
parser.add_argument("--places", required=True,
                    help="file of chain places: a flop of the layout, then the new flops that follow it")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

print(f"eco_netlist: reading {args.layout}")
_, cells_by_name, _ = read_netlist(args.layout)
layout_written = dict(written_names)
layout_drivers = drivers_of(cells_by_name)
print(f"eco_netlist: reading {args.synth}")
synth_text, synth_cells, synth_order = read_netlist(args.synth)

# Read the chains of the layout
layout_flops = {name: cell for name, cell in cells_by_name.items() if SCAN_FLOP.match(cell[0])}
scan_in_of = {}
for name, (master, pins) in layout_flops.items():
    if "SI" not in pins:
        raise SystemExit(f"eco_netlist: layout flop {name} has no scan input")
    scan_in_of[name] = scan_source(pins["SI"], layout_drivers, name)
scan_out_of = {}
for net in layout_drivers:
    if re.match(r"^scan_out\[\d+\]$", net):
        scan_out_of[net] = scan_source(net, layout_drivers, net)
print(f"eco_netlist: {len(layout_flops)} scan flops and {len(scan_out_of)} chains in the layout")

# Sort the flops of the patched netlist
synth_flops = {name: cell for name, cell in synth_cells.items() if PLAIN_FLOP.match(cell[0]) or SCAN_FLOP.match(cell[0])}
new_flops = sorted(set(synth_flops) - set(layout_flops))
gone_flops = sorted(set(layout_flops) - set(synth_flops))

# Keep the layout's name for a register bit whose flop synthesis names by another kind, such as one
# that lost its reset, so that the netlist update pairs it with its placed flop
def register_bit(name):
    return re.sub(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$", "", name)


gone_by_bit = {}
for name in gone_flops:
    gone_by_bit.setdefault(register_bit(name), []).append(name)
for name in list(new_flops):
    match = gone_by_bit.get(register_bit(name), [])
    if len(match) == 1:
        layout_name = match[0]
        synth_cells[layout_name] = synth_cells.pop(name)
        synth_flops[layout_name] = synth_flops.pop(name)
        synth_order[synth_order.index(name)] = layout_name
        written_names[layout_name] = layout_written[layout_name]
        new_flops.remove(name)
        gone_flops.remove(layout_name)
        print(f"eco_netlist: {name} keeps its layout name {layout_name}")
if gone_flops:
    raise SystemExit(f"eco_netlist: {len(gone_flops)} flops of the layout are not in the patched netlist, such as {gone_flops[0]}")
print(f"eco_netlist: {len(new_flops)} new flops: {' '.join(new_flops)}")

# Insert the new flops into the chains
places = []
for line in Path(args.places).read_text().splitlines():
    words = line.split("#", 1)[0].split()
    if words:
        if len(words) < 2:
            raise SystemExit(f"eco_netlist: chain place '{line}' names no new flop")
        places.append((words[0], words[1:]))
for anchor, names in places:
    if anchor not in layout_flops:
        raise SystemExit(f"eco_netlist: {anchor} is no scan flop of the layout")
    for name in names:
        if name not in new_flops:
            raise SystemExit(f"eco_netlist: {name} is no new flop")
    successors = [flop for flop, source in scan_in_of.items() if source == ("flop", anchor)]
    outputs = [port for port, source in scan_out_of.items() if source == ("flop", anchor)]
    chain = [anchor] + names
    for before, after in zip(chain, chain[1:]):
        scan_in_of[after] = ("flop", before)
    for flop in successors:
        scan_in_of[flop] = ("flop", names[-1])
    for port in outputs:
        scan_out_of[port] = ("flop", names[-1])
    print(f"eco_netlist: chain {' -> '.join(chain)} -> {' '.join(successors + outputs)}")
missing = [name for name in new_flops if name not in scan_in_of]
if missing:
    raise SystemExit(f"eco_netlist: new flops without a chain place: {' '.join(missing)}")

# Pair the clock gates by the flops they clock, since synthesis numbers them anew
def gate_sinks(cells, gates):
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, master, pin))
    sinks = {}
    for gate in gates:
        reached = set()
        nets = [cells[gate][1]["GCLK"]]
        while nets:
            for name, master, pin in loads.get(nets.pop(), []):
                if BUFFER.match(master) or INVERTER.match(master):
                    nets.append(cells[name][1]["Y"])
                elif pin.lower() == "clk":
                    reached.add(name)
        sinks[gate] = frozenset(reached)
    return sinks


layout_gates = {name: cell for name, cell in cells_by_name.items() if CLOCK_GATE.match(cell[0])}
synth_gates = [name for name in synth_order if CLOCK_GATE.match(synth_cells[name][0])]
layout_sinks = gate_sinks(cells_by_name, layout_gates)
synth_sinks = gate_sinks(synth_cells, synth_gates)
layout_gate_of_flop = {flop: gate for gate, sinks in layout_sinks.items() for flop in sinks}
gate_name = {}
for gate, sinks in synth_sinks.items():
    votes = {}
    for flop in sinks:
        if flop in layout_gate_of_flop:
            votes[layout_gate_of_flop[flop]] = votes.get(layout_gate_of_flop[flop], 0) + 1
    if not votes:
        raise SystemExit(f"eco_netlist: clock gate {gate} of the patched netlist clocks no flop of the layout")
    gate_name[gate] = max(sorted(votes), key=lambda name: votes[name])
if len(set(gate_name.values())) != len(gate_name) or len(gate_name) != len(layout_gates):
    raise SystemExit(f"eco_netlist: {len(gate_name)} clock gates of the patched netlist do not pair one to one with {len(layout_gates)} of the layout")
renamed = sum(1 for gate, layout_gate in gate_name.items() if gate != layout_gate)
print(f"eco_netlist: {len(gate_name)} clock gates paired by their flops, {renamed} renamed")

# Keep each flop of the layout on its own clock gate, where synthesis grouped the flops otherwise
synth_gate_of_flop = {flop: gate for gate, sinks in synth_sinks.items() for flop in sinks}
gated_clock = {gate_name[gate]: synth_cells[gate][1]["GCLK"] for gate in synth_gates}
regrouped = []
for flop, gate in synth_gate_of_flop.items():
    if flop in layout_flops and layout_gate_of_flop.get(flop) != gate_name[gate]:
        if flop not in layout_gate_of_flop:
            raise SystemExit(f"eco_netlist: flop {flop} is gated in the patched netlist and free in the layout")
        regrouped.append(flop)
for flop in layout_gate_of_flop:
    if flop not in synth_gate_of_flop:
        raise SystemExit(f"eco_netlist: flop {flop} is gated in the layout and free in the patched netlist")
for flop in sorted(regrouped):
    print(f"eco_netlist: {flop} stays on {layout_gate_of_flop[flop]}")

# Name the scan output net of every flop in the patched netlist
output_net = {name: pins["QN"] for name, (master, pins) in synth_flops.items()}


def source_net(source):
    kind, name = source
    return output_net[name] if kind == "flop" else name


# Rewrite flops, clock gates and the scan output buffers
scan_enable = "scan_en"
lines = []
rewritten = 0
for name in synth_order:
    master, pins = synth_cells[name]
    if name in synth_flops:
        if name in layout_flops:
            master = layout_flops[name][0]
        else:
            drive, vt = PLAIN_FLOP.match(master).groups()
            master = f"SDFHx{drive}_ASAP7_75t_{vt}"
            if drive != "1":
                raise SystemExit(f"eco_netlist: new flop {name} is a {master}; the scan twins of x2 and x3 differ in pinout checks")
        clock = pins["CLK"]
        if name in regrouped:
            clock = gated_clock[layout_gate_of_flop[name]]
        pins = {"CLK": clock, "D": pins["D"], "QN": pins["QN"], "SE": scan_enable,
                "SI": source_net(scan_in_of[name])}
        rewritten += 1
    elif CLOCK_GATE.match(master):
        name = gate_name[name]
        master = layout_gates[name][0]
        pins = dict(pins)
        pins["SE"] = scan_enable
        lines.append(instance_text(master, layout_written[name], pins))
        continue
    elif "Y" in pins and re.match(r"^scan_out\[\d+\]$", pins["Y"]):
        pins = {"A": source_net(scan_out_of[pins["Y"]]), "Y": pins["Y"]}
    lines.append(instance_text(master, written_names[name], pins))

# Keep the header and the declarations, and replace the cells
header_end = synth_text.index(");") + 2
body = synth_text[header_end:synth_text.rindex("endmodule")]
declarations = [part + ";" for part in body.split(";") if part.strip() and re.match(r"^\s*(input|output|inout|wire)\b", part)]
with open(args.output, "w") as out:
    out.write(synth_text[:header_end] + "\n")
    out.write("\n".join(declaration.strip("\n") for declaration in declarations) + "\n\n")
    out.write("".join(lines))
    out.write("endmodule\n")
print(f"eco_netlist: wrote {args.output} with {len(lines)} cells, {rewritten} scan flops")
