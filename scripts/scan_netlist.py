#!/usr/bin/env python3
# Scan netlist tools

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 32
CLOCK_PORTS = ("core_clk", "fab_clk")
LIBERTY_GROUPS = ("AO_{vt}_TT_nldm_211120.lib.gz", "INVBUF_{vt}_TT_nldm_220122.lib.gz",
                  "OA_{vt}_TT_nldm_211120.lib.gz", "SIMPLE_{vt}_TT_nldm_211120.lib.gz",
                  "SEQ_{vt}_TT_nldm_220123.lib")
THRESHOLDS = ("RVT", "LVT", "SLVT")

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()\\])*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*$", re.S)
MODULE_PORT = re.compile(r"^\s*(input|output)\b\s*(?:wire\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)


def progress(text):
    print(f"scan netlist: {text}", flush=True)


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.rstrip()
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.aliases = []
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        body = text[text.find(");") + 2:] if "module" in text else text
        for statement in body.split(";"):
            if not statement.strip() or statement.strip() in ("endmodule",):
                continue
            declared = DECLARATION.match(statement)
            if declared:
                direction, high, low, name = declared.groups()
                if high is None:
                    self.ports[net_name(name)] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            assigned = ASSIGN.match(statement)
            if assigned:
                self.aliases.append((net_name(assigned.group(1)), net_name(assigned.group(2))))
                continue
            found = INSTANCE.match(statement)
            if found is None or found.group(1) in ("wire", "module", "input", "output", "inout"):
                continue
            master, name, pins = found.groups()
            connections = {}
            for pin, net in CONNECTION.findall(pins):
                if net.strip() and not net.strip().startswith("{"):
                    connections[pin] = net_name(net)
            self.instances[net_name(name)] = (master, connections)

    def masters(self):
        used = {}
        for master, connections in self.instances.values():
            used[master] = used.get(master, False) or bool(connections)
        return used


# Cell models

def liberty_files(platform):
    files = []
    for vt in THRESHOLDS:
        for group in LIBERTY_GROUPS:
            path = Path(platform) / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt)}"
            if not path.exists():
                raise RuntimeError(f"no Liberty file {path}")
            files.append(path)
    return files


def liberty_cells(files):
    cells = {}
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            current = None
            for line in handle:
                cell = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if cell:
                    current = cell.group(1)
                    cells[current] = []
                    continue
                pin = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if pin and current:
                    cells[current].append(pin.group(1))
    return cells


def clock_gate_model(name, pins):
    missing = {"CLK", "ENA", "SE", "GCLK"} - set(pins)
    if missing:
        raise RuntimeError(f"clock gate {name} lacks {', '.join(sorted(missing))}")
    return "\n".join([
        f"module {name}(CLK, ENA, SE, GCLK);",
        "  input CLK;",
        "  input ENA;",
        "  input SE;",
        "  output GCLK;",
        "  reg enable;",
        "  always @(CLK or ENA or SE)",
        "    if (!CLK)",
        "      enable <= ENA | SE;",
        "  assign GCLK = CLK & enable;",
        "endmodule",
        "",
    ])


def write_models(arguments):
    netlist = Netlist(arguments.netlist)
    used = netlist.masters()
    files = liberty_files(arguments.platform)
    cells = liberty_cells(files)

    # Turn the cell functions into modules
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "models.ys"
        output = Path(folder) / "models.v"
        lines = [f"read_liberty -ignore_miss_func {path}" for path in files]
        lines.append(f"write_verilog -noattr {output}")
        script.write_text("\n".join(lines) + "\n")
        run = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"yosys could not read the Liberty files: {run.stderr.strip()[-400:]}")
        generated = output.read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\(.*?^endmodule\s*$", generated, re.M | re.S):
        modules[match.group(1)] = match.group(0)

    # Pick a model for each master in the netlist
    texts = []
    sources = []
    unknown = []
    for master in sorted(used):
        sram = ROOT / "tb" / "models" / f"{master}.sv"
        if CLOCK_GATE.match(master) and master in cells:
            texts.append(clock_gate_model(master, cells[master]))
        elif master in modules:
            texts.append(modules[master] + "\n")
        elif sram.exists() and master.startswith("fakeram"):
            sources.append(str(sram.relative_to(ROOT)))
        elif not used[master]:
            texts.append(f"module {master};\nendmodule\n")
        else:
            unknown.append(master)
    if unknown:
        raise RuntimeError(f"no model for {', '.join(unknown)}")

    models = Path(arguments.out)
    models.parent.mkdir(parents=True, exist_ok=True)
    header = ("// Generated by scripts/scan_netlist.py from the cell functions of the kit's TT Liberty; "
              "the clock gates are latch models written by the generator\n\n")
    models.write_text(header + "\n".join(texts))
    listing = Path(arguments.list)
    listing.write_text("\n".join([str(models)] + sources) + "\n")
    progress(f"{len(used)} masters, {len(texts)} models in {models}, {len(sources)} SRAM models from tb/models")


# Chain walk

class Graph:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in netlist.instances.items():
            pins = directions.get(master, {})
            for pin, net in connections.items():
                if pins.get(pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in netlist.aliases:
            self.loads.setdefault(source, []).append(("=", target))
            self.drivers[target] = ("=", source)

    def master(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)

    def output_of(self, name):
        master = self.master(name)
        for pin, direction in self.directions.get(master, {}).items():
            if direction == "output":
                return pin
        return None

    def input_of(self, name):
        master = self.master(name)
        inputs = [pin for pin, direction in self.directions.get(master, {}).items() if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def is_buffer(self, name):
        master = self.master(name)
        return bool(BUFFER.match(master)) and self.input_of(name) is not None and self.output_of(name) is not None

    def hops(self, net):
        # Follow a net forward past buffers and inverters to scan inputs and scan_out ports
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inverted = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            if self.netlist.ports.get(current) == "output" and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for name, pin in self.loads.get(current, ()):
                if name == "=":
                    stack.append((pin, inverted))
                    continue
                master = self.master(name)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif self.is_buffer(name) and pin == self.input_of(name):
                    output = self.pin_net(name, self.output_of(name))
                    if output is not None:
                        stack.append((output, inverted ^ bool(INVERTER.match(master))))
        return found

    def clock_source(self, net):
        # Follow a clock net back past buffers, inverters and clock gates to a port
        for _ in range(256):
            if net is None:
                return "open"
            if self.netlist.ports.get(net) == "input":
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven"
            name, pin = driver
            if name == "=":
                net = pin
                continue
            master = self.master(name)
            if CLOCK_GATE.match(master):
                net = self.pin_net(name, "CLK")
            elif self.is_buffer(name):
                net = self.pin_net(name, self.input_of(name))
            else:
                return name
        return "loop"


def read_directions(models):
    directions = {}
    text = Path(models).read_text()
    for match in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.M | re.S):
        directions[match.group(1)] = {pin: kind for kind, pin in MODULE_PORT.findall(match.group(2))}
    return directions


def walk_chains(arguments):
    netlist = Netlist(arguments.netlist)
    graph = Graph(netlist, read_directions(arguments.models))
    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    owner = {}
    rows = []
    faults = 0

    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        members = []
        inverters = 0
        problem = None
        end = "none"
        net = port if netlist.ports.get(port) == "input" else None
        if net is None:
            problem = f"no port {port}"
        while net is not None and problem is None:
            hops = graph.hops(net)
            if len(hops) != 1:
                problem = f"{'forks' if hops else 'stops'} after {len(members)} flops"
                break
            kind, target, inverted = hops[0]
            inverters += inverted
            if kind == "port":
                end = target
                if target != f"scan_out[{index}]":
                    problem = f"ends at {target}"
                break
            if target in owner:
                problem = f"meets chain {owner[target]} at {target}"
                break
            owner[target] = index
            members.append(target)
            net = graph.pin_net(target, "QN")
            inverters += 1
            if net is None:
                problem = f"stops at {target}, whose QN is open"

        # Name the chain's clock domain
        domains = sorted({graph.clock_source(graph.pin_net(name, "CLK")) for name in members})
        domain = domains[0] if len(domains) == 1 else "+".join(domains) or "none"
        if problem is None and domain not in CLOCK_PORTS:
            problem = f"clocked from {domain}"
        if problem:
            faults += 1
        rows.append((index, len(members), inverters % 2, domain, end, problem, members))
        status = "whole" if problem is None else f"FAULT, {problem}"
        progress(f"chain {index} {domain}, {len(members)} flops to {end}, {inverters % 2 and 'inverting' or 'true'}, {status}")

    # Count the scan flops on no chain
    missing = [name for name in flops if name not in owner]
    coverage = f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain"
    if missing:
        coverage += f", {len(missing)} on none, first {missing[0]}"
    progress(coverage)

    # Write the table for the bench and the members for the fault runner
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with out.open("w") as handle:
        for index, length, parity, domain, end, problem, _ in rows:
            word = length | (parity << 16) | ((domain == "fab_clk") << 17) | ((problem is None) << 18)
            handle.write(f"{word:08x}\n")
    with Path(arguments.members).open("w") as handle:
        for index, length, parity, domain, end, problem, members in rows:
            handle.write(f"chain {index} {domain} {length} {end} {problem or 'whole'}\n")
            for name in members:
                handle.write(f"  {name}\n")
    with Path(arguments.coverage).open("w") as handle:
        handle.write(f"{'pass' if not missing and flops else 'FAIL'}  {coverage}\n")
    progress(f"{CHAINS - faults} chains whole, {faults} with faults, table in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cell models and scan chain walk of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="write cell models for the masters of a netlist")
    models.add_argument("netlist")
    models.add_argument("--out", required=True)
    models.add_argument("--list", required=True, help="file list of the models to write")
    models.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    chains = commands.add_parser("chains", help="walk the scan chains of a netlist")
    chains.add_argument("netlist")
    chains.add_argument("--models", required=True)
    chains.add_argument("--out", required=True, help="table of lengths and polarities for the bench")
    chains.add_argument("--members", required=True, help="flops of each chain in shift order")
    chains.add_argument("--coverage", required=True, help="verdict on flops left off the chains")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            write_models(arguments)
            return 0
        return walk_chains(arguments)
    except (OSError, RuntimeError) as error:
        progress(f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
