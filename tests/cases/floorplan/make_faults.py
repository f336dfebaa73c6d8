#!/usr/bin/env python3
# Bad copies of a placed design for the floorplan check

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))

import check_floorplan as check


class Copy:
    def __init__(self, design, text):
        self.design = design
        self.text = text
        self.nets = {}

    def span(self, section, name):
        start = re.search(rf"^{section}\s+\d+\s*;", self.text, re.M).end()
        end = self.text.index(f"\nEND {section}", start)
        match = re.compile(r"\n[ \t]*-\s+" + re.escape(name) + r"\s").search(self.text, start, end)
        if match is None:
            raise KeyError(f"{name} not in {section}")
        return match.start() + 1, self.text.index(";", match.end()) + 1

    def statement(self, section, name):
        start, end = self.span(section, name)
        return self.text[start:end]

    def replace(self, section, name, statement):
        start, end = self.span(section, name)
        self.text = self.text[:start] + statement + self.text[end:]

    def edit(self, section, name, pattern, replacement):
        old = self.statement(section, name)
        new, count = re.subn(pattern, replacement, old, count=1)
        if count != 1:
            raise ValueError(f"{pattern} not in {name}")
        self.replace(section, name, new)

    def place(self, name, x, y, orient=None):
        component = self.design.components[name]
        orient = orient or component.orient
        self.edit("COMPONENTS", name, r"\+\s*(FIXED|PLACED)\s*\([^)]*\)\s*\S+", lambda match: f"+ {match.group(1)} ( {x} {y} ) {orient}")

    def header(self, pattern, replacement):
        self.text, count = re.subn(pattern, replacement, self.text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"{pattern} not in the header")

    def move(self, connection, net):
        old = self.design.pin_net.get(connection)
        if old == net:
            return
        if old is not None:
            self.nets.setdefault(old, list(self.design.nets[old])).remove(connection)
        if net is not None:
            self.nets.setdefault(net, list(self.design.nets[net])).append(connection)

    def write(self, path):
        # Rewrite the edited nets in one pass over the NETS section
        text = self.text
        if self.nets:
            start = re.search(r"^NETS\s+\d+\s*;", text, re.M).end()
            end = text.index("\nEND NETS", start)
            pieces = [text[:start]]
            position = start
            for match in check.STATEMENT.finditer(text, start, end):
                connections = self.nets.get(match.group(1))
                if connections is None:
                    continue
                body = match.group(2)
                tail = body[body.index("+"):] if "+" in body else ""
                joined = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
                pieces.append(text[position:match.start()])
                pieces.append(f"- {match.group(1)} {joined} {tail};")
                position = match.end()
            pieces.append(text[position:])
            text = "".join(pieces)
        Path(path).write_text(text)


# Chain surgery

def output_net(netlist, flop):
    return netlist.net(flop, netlist.master(flop).outputs()[0])


def chain_tail(design, netlist, index):
    # Take the input of the buffer that drives scan_out, or the port itself
    port = f"scan_out[{index}]"
    net = design.pins[port]["net"]
    for instance, pin in design.nets[net]:
        if instance != "PIN" and netlist.master(instance).direction(pin) == "OUTPUT":
            if not netlist.is_buffer(instance):
                raise RuntimeError(f"{port} is driven by {instance}")
            return (instance, netlist.master(instance).inputs()[0])
    return ("PIN", port)


def relink(copy, netlist, plan):
    # Rewire chains so that each runs head net, members in order, tail pin
    for head, tail, members in plan:
        previous = head
        for flop in members:
            copy.move((flop, "SI"), previous)
            previous = output_net(netlist, flop)
        copy.move(tail, previous)


def splice(copy, design, netlist, chains, length):
    # Make chain 0 hold its first flops and all of chain 1, for the given length
    first, second = chains[0], chains[1]
    keep = length - len(second)
    if not 1 <= keep < len(first):
        raise RuntimeError(f"chains 0 and 1 cannot make {length}")
    plan = [
        (design.pin_net[(first[0], "SI")], chain_tail(design, netlist, 0), first[:keep] + second),
        (design.pin_net[(second[0], "SI")], chain_tail(design, netlist, 1), first[keep:]),
    ]
    relink(copy, netlist, plan)


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of a placed design and the runs that must catch them.")
    parser.add_argument("--placed", default="build/giau_pacd/3_place.def")
    parser.add_argument("--floorplan", default="build/giau_pacd/2_floorplan.def")
    parser.add_argument("--flow", default=str(ROOT / "flow"))
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--lef-dir", default=None)
    parser.add_argument("--out", default="build/floorplan_faults")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Real design
    print(f"faults: reading {args.placed}", flush=True)
    text = Path(args.placed).read_text()
    design = check.read_def(args.placed)
    lef_dir = args.lef_dir or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    library = check.read_library(lef_dir, {component.master for component in design.components.values()})
    netlist = check.Netlist(design, library)
    chains, broken = check.walk_chains(design, netlist)
    if broken:
        raise RuntimeError(f"the real chains are broken: {broken[0]}")
    dbu = design.dbu
    die = design.die
    core = check.core_box(design, library)
    components = design.components
    macros = {check.plain(name): name for name, component in components.items() if library.masters[component.master].kind.startswith("BLOCK")}
    bank = [macros[f"u_banks.g_bank[{index}].u_sram.u_macro"] for index in range(8)]
    decision = [macros[f"u_decisions.g_sram[{index}].u_sram.u_macro"] for index in range(2)]
    ingress = [macros[f"u_ingress.g_buffer[{index}].u_sram.u_macro"] for index in range(2)]
    cell = next(name for name, component in components.items() if component.master.startswith("INVx1_") and component.status == "PLACED")
    sequential = sorted(name for name, component in components.items() if check.SEQUENTIAL.match(component.master))
    _, first_stages = check.synchronizer_stages(design, netlist, sequential, args.rtl)

    runs = []
    expects = []

    def run(name, expect, label, placed, floorplan=args.floorplan, flow=args.flow):
        if name not in [entry[0] for entry in runs]:
            runs.append((name, f"{placed} --floorplan {floorplan} --flow {flow}"))
        expects.append((name, expect, label))

    def fault(name, label, build, expect="FAIL"):
        copy = Copy(design, text)
        build(copy)
        path = out / f"{name}.def"
        copy.write(path)
        run(name, expect, label, path)
        print(f"faults: wrote {path}", flush=True)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    fault("outline_square", "1 outline", lambda copy: copy.header(r"^DIEAREA.*$", f"DIEAREA ( 0 0 ) ( {width} {width} ) ;"))
    fault("outline_ratio", "1 outline", lambda copy: copy.header(r"^DIEAREA.*$", f"DIEAREA ( 0 0 ) ( {round(width * 1.01)} {height} ) ;"))
    fault("outline_tall", "1 outline", lambda copy: copy.header(r"^DIEAREA.*$", f"DIEAREA ( 0 0 ) ( {height} {width} ) ;"))

    # Utilization at the floorplan, without the AO32 cells
    floorplan_text = Path(args.floorplan).read_text()
    thin = re.sub(r"^[ \t]*-\s+\S+\s+AO32\S*[^;]*;\n", "", floorplan_text, flags=re.M)
    thin_path = out / "utilization_low_2_floorplan.def"
    thin_path.write_text(thin)
    run("utilization_low", "FAIL", "2 utilization at floorplan", args.placed, floorplan=thin_path)
    print(f"faults: wrote {thin_path}", flush=True)

    # Macros
    bank_box = {index: check.component_box(components[bank[index]], library, dbu) for index in range(8)}
    fault("macro_count", "3 macro count", lambda copy: copy.replace("COMPONENTS", ingress[1], ""))
    fault("macro_outside", "3 macros inside core", lambda copy: copy.place(decision[0], core[2] - 10 * dbu, components[decision[0]].y))
    fault("macro_overlap", "3 macro overlaps", lambda copy: copy.place(bank[1], components[bank[0]].x + 20 * dbu, components[bank[0]].y))

    def swap_rows(copy):
        copy.place(bank[0], components[bank[4]].x, components[bank[4]].y)
        copy.place(bank[4], components[bank[0]].x, components[bank[0]].y)
    fault("macro_bank_row", "3 bank rows", swap_rows)
    fault("macro_decision_west", "3 decision SRAMs east", lambda copy: copy.place(decision[1], components[decision[1]].x - 5 * dbu, components[decision[1]].y))
    fault("macro_ingress_east", "3 ingress SRAMs west", lambda copy: copy.place(ingress[0], components[ingress[0]].x + 5 * dbu, components[ingress[0]].y))
    fault("macro_pins_outward", "3 macro pin edges", lambda copy: copy.place(decision[0], components[decision[0]].x, components[decision[0]].y, "FN"))
    fault("macro_placed", "3 macros fixed", lambda copy: copy.edit("COMPONENTS", bank[2], r"\+\s*FIXED", "+ PLACED"))

    # Keep-outs
    cell_width = round(library.masters[components[cell].master].width * dbu)
    fault("keepout_halo", "4 keep-outs", lambda copy: copy.place(cell, bank_box[1][0] - 1000 - cell_width, bank_box[1][1] + 10 * 270))
    fault("keepout_overlap", "4 keep-outs", lambda copy: copy.place(cell, bank_box[5][0] + 10 * 216, bank_box[5][1] + 20 * 270))

    # Pins
    fault("pin_ingress_east", "5 pin edges", lambda copy: copy.edit("PINS", "s_axis_tdata[0]", r"\+\s*PLACED\s*\(\s*-?\d+", f"+ PLACED ( {die[2] - 42}"))
    fault("pin_scan_north", "5 pin edges", lambda copy: copy.edit("PINS", "scan_en", r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+-?\d+", lambda match: f"+ {match.group(1)} ( {match.group(2)} {die[3] - 42}"))
    fault("pin_layer_high", "5 pin layers", lambda copy: copy.edit("PINS", "core_clk", r"LAYER M5", "LAYER M8"))

    # Flow scripts
    def flow_copy(name, change):
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(args.flow, folder)
        change(folder)
        return folder

    def add_routing(layers):
        return lambda folder: (folder / "place.tcl").write_text((folder / "place.tcl").read_text() + f"set_routing_layers -signal {layers}\n")

    def drop_m9(folder):
        script = folder / "pdn.tcl"
        script.write_text("".join(line for line in script.read_text().splitlines(True) if not re.search(r"add_pdn_stripe.*-layer M9\b", line)))

    run("flow_routing_m7", "pass", "6 signal routing layers", args.placed, flow=flow_copy("flow_routing_m7", add_routing("M1-M7")))
    run("flow_routing_m8", "FAIL", "6 signal routing layers", args.placed, flow=flow_copy("flow_routing_m8", add_routing("M1-M8")))
    run("flow_supply_m8", "FAIL", "6 supply grid layers", args.placed, flow=flow_copy("flow_supply_m8", drop_m9))

    # Scan flops
    flop = chains[0][5]
    fault("scan_sdfl", "7 scan flop types", lambda copy: copy.edit("COMPONENTS", flop, r"\sSDFH", " SDFL"))
    fault("scan_plain_dff", "7 scan flop types", lambda copy: copy.edit("COMPONENTS", flop, r"\sSDFHx\d_ASAP7_75t_(\w+)", r" DFFHQNx1_ASAP7_75t_\1"))

    # Chain lengths at the target and past it
    fault("scan_chain_540", "7 chain lengths", lambda copy: splice(copy, design, netlist, chains, 540), expect="pass")
    fault("scan_chain_541", "7 chain lengths", lambda copy: splice(copy, design, netlist, chains, 541))
    fault("scan_chain_601", "7 chain lengths", lambda copy: splice(copy, design, netlist, chains, 601))

    # Broken chain, mixed domains, synchronizer at the end, loose enables
    fault("scan_break", "7 scan chains", lambda copy: copy.move((chains[0][10], "SI"), None))
    fault("scan_uncovered", "7 chain coverage", lambda copy: copy.move((chains[0][10], "SI"), None))
    fab_chain = max(chains)
    fault("scan_mixed_domain", "7 chain domains", lambda copy: copy.move((chains[0][20], "CLK"), design.pin_net[(chains[fab_chain][0], "CLK")]))
    index, stage = next((index, name) for index, members in sorted(chains.items()) for name in members[:-2] if name in first_stages)

    def sync_last(copy):
        members = [name for name in chains[index] if name != stage] + [stage]
        relink(copy, netlist, [(design.pin_net[(chains[index][0], "SI")], chain_tail(design, netlist, index), members)])
    fault("scan_sync_end", "7 chain ends", sync_last)
    gate = next(name for name, component in sorted(components.items()) if check.CLOCK_GATE.match(component.master))
    fault("scan_gate_enable", "7 scan enables", lambda copy: copy.move((gate, "SE"), design.pin_net[(gate, "ENA")]))
    fault("scan_flop_enable", "7 scan enables", lambda copy: copy.move((flop, "SE"), design.pin_net[(flop, "D")]))

    # Real design for each label, except the routing layers, whose control is the copy above
    for label in sorted({label for name, expect, label in expects if label != "6 signal routing layers"}):
        run("real", "pass", label, args.placed)

    (out / "runs.txt").write_text("".join(f"{name}\t{arguments}\n" for name, arguments in runs))
    (out / "expects.txt").write_text("".join(f"{name}\t{expect}\t{label}\n" for name, expect, label in expects))
    print(f"faults: {len(runs)} runs, {len(expects)} expectations in {out}", flush=True)


if __name__ == "__main__":
    main()
