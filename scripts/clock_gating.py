#!/usr/bin/env python3
# Clock gating of the laid-out netlist

import argparse
import collections
import glob
import gzip
import os
import re
import sys
import time
from pathlib import Path

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MAX_BUFFER_CHAIN = 64
MAX_LOGIC_DEPTH = 2
DEEPER_LOGIC_DEPTH = 3
MAX_CONE_INPUTS = 22


class CheckError(Exception):
    pass


def progress(text):
    print(f"clock gating: {text}", flush=True)


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    """Parse a Liberty function into a tree of ('var', pin), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    for name, constant, other in FUNCTION_TOKEN.findall(text.strip()):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other in "!()*+^&|'":
            tokens.append((other, other))
        elif other.strip():
            raise CheckError(f"unreadable function '{text}'")
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind = peek()
        if kind == "!":
            take()
            node = ("not", primary())
        elif kind == "(":
            take()
            node = expression()
            if peek() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            take()
        elif kind == "name":
            node = ("var", take()[1])
        elif kind == "const":
            node = ("const", take()[1])
        else:
            raise CheckError(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&", "name", "const", "(", "!"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise CheckError(f"unreadable function '{text}'")
    return tree


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def variables(tree, found):
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


# Liberty reading

LIBERTY_TOKEN = re.compile(
    r"(cell|pin|bus|bundle|ff|latch|test_cell|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{"
    r"|(\{)|(\})"
    r"|(?<![\w])(direction|function|clock|clock_gating_integrated_cell|clock_gate_out_pin"
    r"|clock_gate_clock_pin|clocked_on|next_state)\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;"
)
CELL_START = re.compile(r"^\s*cell\s*\(([^)]*)\)", re.M)


class Master:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.flop_state = None
        self.flop_clock = None
        self.next_state = None
        self.clock_gate = False
        self.gate_output = None
        self.gate_clock = None
        self.trees = {}

    def kind(self):
        if self.clock_gate:
            return "gate"
        if self.flop_state:
            return "flop"
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        if outputs and all(pin in self.functions for pin in outputs):
            return "logic"
        if self.clock_pins:
            return "macro"
        return "other"

    def tree(self, pin):
        if pin not in self.trees:
            self.trees[pin] = parse_function(self.functions[pin])
        return self.trees[pin]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def read_liberty(path, wanted, masters):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()

    # Parse only the cells in use
    starts = [(match.start(), match.group(1).strip().strip('"')) for match in CELL_START.finditer(text)]
    for number, (start, name) in enumerate(starts):
        if name in wanted and name not in masters:
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            read_cell(path, text[start:end], masters)


def read_cell(path, text, masters):
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, group_name, opening, closing, attribute, value = match.groups()
        if group:
            stack.append((group, group_name.strip()))
            if group == "cell":
                name = group_name.strip()
                cell = Master(name)
            elif group == "ff":
                cell.flop_state = [word.strip() for word in group_name.split(",")]
            continue
        if opening:
            stack.append(("", ""))
            continue
        if closing:
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell" and cell is not None:
                masters[cell.name] = cell
                return
            continue
        if cell is None:
            continue
        value = value.strip().strip('"').strip()
        groups = [entry for entry in stack if entry[0]]
        inner = groups[-1] if groups else ("", "")
        if "test_cell" in [entry[0] for entry in groups]:
            continue
        if attribute == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif inner[0] == "ff":
            if attribute == "clocked_on":
                cell.flop_clock = value
            elif attribute == "next_state":
                cell.next_state = value
        elif inner[0] in ("pin", "bus"):
            pin = inner[1]
            if attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "function":
                cell.functions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif attribute == "clock_gate_out_pin" and value == "true":
                cell.gate_output = pin
            elif attribute == "clock_gate_clock_pin" and value == "true":
                cell.gate_clock = pin


def liberty_files(directory, names):
    """Pick the slow-corner files of each threshold flavour in use, and each macro's own file."""
    files = []
    flavours = set()
    macros = set()
    for name in names:
        match = KIT_CELL.match(name)
        if match:
            flavours.add(FLAVOURS[match.group(2)])
        else:
            macros.add(name)
    for flavour in sorted(flavours):
        found = sorted(glob.glob(os.path.join(directory, f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*")))
        if not found:
            raise CheckError(f"no {flavour} Liberty files in {directory}")
        files.extend(found)
    for name in sorted(macros):
        found = sorted(glob.glob(os.path.join(directory, f"{name}.lib*")))
        if not found:
            raise CheckError(f"no Liberty file for {name} in {directory}")
        files.append(found[0])
    return files


# Netlist reading

NETLIST_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*"
    r"|(?P<id>\\\S+|[A-Za-z_][\w$]*)"
    r"|(?P<num>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
    r"|(?P<bad>.)",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}


def bus_bits(name, ranges):
    if name not in ranges:
        return [name]
    msb, lsb = ranges[name]
    order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
    return [f"{name}[{index}]" for index in order]


def tokens_of(text, path):
    for match in NETLIST_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: unparsed character '{value}'")
        if kind == "id" and value.startswith("\\"):
            value = value[1:]
        yield kind, value, match.start()


def parse_netlist(path):
    text = Path(path).read_text(errors="replace")
    netlist = Netlist()
    statement = []

    def fail(message, position):
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"{path}:{line}: {message}")

    def number(token):
        kind, value, position = token
        if kind != "num" or not value.isdigit():
            fail(f"expected a number, found '{value}'", position)
        return int(value)

    def connection(words, index, stop):
        """Read an expression up to the closing token; return its nets (None for a constant) and the next index."""
        nets = []
        while index < len(words) and words[index][1] != stop:
            kind, value, position = words[index]
            if kind == "id":
                if index + 1 < len(words) and words[index + 1][1] == "[":
                    first = number(words[index + 2])
                    if words[index + 3][1] == ":":
                        last = number(words[index + 4])
                        if words[index + 5][1] != "]":
                            fail("unreadable part select", position)
                        order = range(first, last - 1, -1) if first >= last else range(first, last + 1)
                        nets.extend(f"{value}[{bit}]" for bit in order)
                        index += 6
                    elif words[index + 3][1] == "]":
                        nets.append(f"{value}[{first}]")
                        index += 4
                    else:
                        fail("unreadable bit select", position)
                else:
                    nets.extend(bus_bits(value, netlist.ranges))
                    index += 1
            elif kind == "num":
                nets.append(None)
                index += 1
            elif value in "{},":
                index += 1
            else:
                fail(f"unexpected '{value}' in a connection", position)
        return nets, index

    def declaration(words):
        keyword = words[0][1]
        index = 1
        while index < len(words) and words[index][1] in ("wire", "reg", "logic", "signed"):
            index += 1
        span = None
        if index < len(words) and words[index][1] == "[":
            msb = number(words[index + 1])
            if words[index + 2][1] != ":" or words[index + 4][1] != "]":
                fail("unreadable range", words[index][2])
            span = (msb, number(words[index + 3]))
            index += 5
        for kind, value, position in words[index:]:
            if value == ",":
                continue
            if kind != "id":
                fail(f"unexpected '{value}' in a declaration", position)
            if span:
                netlist.ranges[value] = span
            if keyword in ("input", "output", "inout"):
                netlist.ports[value] = keyword
            if keyword in ("supply0", "supply1"):
                netlist.aliases[value] = None

    def instance(words):
        master = words[0][1]
        index = 1
        if words[index][1] == "#":
            depth = 0
            while True:
                index += 1
                if words[index][1] == "(":
                    depth += 1
                elif words[index][1] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        if words[index][0] != "id" or words[index + 1][1] != "(":
            fail(f"unreadable instance of {master}", words[0][2])
        name = words[index][1]
        index += 2
        pins = {}
        while index < len(words) and words[index][1] != ")":
            kind, value, position = words[index]
            if value == ",":
                index += 1
                continue
            if value != "." or words[index + 1][0] != "id" or words[index + 2][1] != "(":
                fail(f"instance {name} connects a pin by position, which is not read", position)
            pin = words[index + 1][1]
            nets, index = connection(words, index + 3, ")")
            pins[pin] = nets
            index += 1
        if index != len(words) - 1:
            fail(f"unreadable end of instance {name}", words[0][2])
        netlist.instances.append((name, master, pins))

    def assignment(words):
        equals = [i for i, word in enumerate(words) if word[1] == "="]
        if len(equals) != 1:
            fail("unreadable assign", words[0][2])
        left, _ = connection(words, 1, "=")
        right, _ = connection(words, equals[0] + 1, ";")
        if len(left) != len(right):
            fail("assign of unequal widths", words[0][2])
        for target, source in zip(left, right):
            netlist.aliases[target] = source

    def finish(words):
        head = words[0][1]
        if head == "module":
            if netlist.module is not None:
                fail("a second module; only a flat netlist is read", words[0][2])
            netlist.module = words[1][1]
        elif head in DECLARATIONS:
            declaration(words)
        elif head == "assign":
            assignment(words + [("punct", ";", words[-1][2])])
        elif words[0][0] == "id":
            instance(words)
        else:
            fail(f"unparsed statement beginning '{head}'", words[0][2])

    for token in tokens_of(text, path):
        kind, value, position = token
        if kind == "id" and value == "endmodule" and not statement:
            continue
        if kind == "punct" and value == ";":
            if statement:
                try:
                    finish(statement)
                except IndexError:
                    fail(f"statement cut short, beginning '{statement[0][1]}'", statement[0][2])
            statement = []
            continue
        statement.append(token)
    if statement:
        fail(f"statement without an end, beginning '{statement[0][1]}'", statement[0][2])
    if netlist.module is None:
        raise CheckError(f"{path}: no module")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.driver = {}
        self.instances = netlist.instances
        for index, (name, master_name, pins) in enumerate(self.instances):
            master = masters[master_name]
            for pin, nets in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{name}: {master_name} has no pin {pin} in the Liberty files")
                if direction != "output":
                    continue
                for net in nets:
                    if net is None:
                        continue
                    net = self.resolve(net)
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers, {self.describe(net)} and {name}")
                    self.driver[net] = (index, pin)
        for port, direction in netlist.ports.items():
            for net in bus_bits(port, netlist.ranges):
                if direction == "input":
                    self.driver[net] = ("port", port)

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases and seen < 100:
            net = self.netlist.aliases[net]
            seen += 1
            if net is None:
                return None
        return net

    def pin_net(self, index, pin):
        nets = self.instances[index][2].get(pin)
        if not nets:
            return None
        if len(nets) != 1:
            raise CheckError(f"{self.instances[index][0]}: pin {pin} is a bus where one net is expected")
        return self.resolve(nets[0])

    def describe(self, net):
        source = self.driver.get(net)
        if source is None:
            return "nothing"
        if source[0] == "port":
            return f"port {source[1]}"
        name, master, _ = self.instances[source[0]]
        return f"{name} ({master}/{source[1]})"

    def buffer_input(self, index, pin):
        """The input of a buffer or inverter and whether it inverts, else None."""
        master = self.masters[self.instances[index][1]]
        if master.kind() != "logic":
            return None
        inputs = master.inputs()
        if len(inputs) != 1 or pin not in master.functions:
            return None
        tree = master.tree(pin)
        if tree == ("var", inputs[0]):
            return inputs[0], False
        if tree == ("not", ("var", inputs[0])):
            return inputs[0], True
        return None

    def through_buffers(self, net):
        """Follow a net back through buffers and inverters; return the root net and the inversion."""
        inverted = False
        for _ in range(MAX_BUFFER_CHAIN):
            source = self.driver.get(net)
            if source is None or source[0] == "port":
                return net, inverted
            passed = self.buffer_input(*source)
            if passed is None:
                return net, inverted
            upstream = self.pin_net(source[0], passed[0])
            if upstream is None:
                return net, inverted
            net = upstream
            inverted ^= passed[1]
        raise CheckError(f"more than {MAX_BUFFER_CHAIN} buffers in a row before net {net}")


def unit_of(name, top):
    return name.split(".", 1)[0] if "." in name else top


def register_of(name):
    base = re.sub(r"\$_.*$", "", name)
    return re.sub(r"\[\d+\]$", "", base)


# Clock tracing

def trace_clock(design, net, cache):
    """Return (nearest gate index or None, root port) for a clock net."""
    start = net
    path = []
    result = None
    for _ in range(MAX_BUFFER_CHAIN * 4):
        if net is None:
            raise CheckError(f"clock net {start} is tied to a constant")
        if net in cache:
            result = cache[net]
            break
        path.append(net)
        source = design.driver.get(net)
        if source is None:
            raise CheckError(f"clock net {net} has no driver")
        if source[0] == "port":
            result = (None, source[1])
            break
        index, pin = source
        master = design.masters[design.instances[index][1]]
        if master.clock_gate and pin == master.gate_output:
            upstream = design.pin_net(index, master.gate_clock)
            _, root = trace_clock(design, upstream, cache)
            result = (index, root)
            break
        passed = design.buffer_input(index, pin)
        if passed is None:
            raise CheckError(
                f"clock net {start} reaches {design.instances[index][0]} ({master.name}/{pin}), "
                "which is neither a buffer, an inverter, a clock gate nor a port"
            )
        net = design.pin_net(index, passed[0])
    else:
        raise CheckError(f"clock net {start} does not reach a port")
    for visited in path:
        cache[visited] = result
    return result


# Recirculation through the data input

PATTERNS = {}


def variable_masks(count):
    if count not in PATTERNS:
        size = 1 << count
        full = (1 << size) - 1
        masks = []
        for index in range(count):
            width = 1 << index
            mask = ((1 << width) - 1) << width
            period = width * 2
            while period < size:
                mask |= mask << period
                period *= 2
            masks.append(mask & full)
        PATTERNS[count] = (full, masks)
    return PATTERNS[count]


def reaches(design, net, target, depth, memo):
    key = (net, depth)
    if key in memo:
        return memo[key]
    root, _ = design.through_buffers(net)
    found = False
    if root == target:
        found = True
    elif depth > 0:
        source = design.driver.get(root)
        if source is not None and source[0] != "port":
            index, pin = source
            master = design.masters[design.instances[index][1]]
            if master.kind() == "logic" and pin in master.functions:
                for input_pin in variables(master.tree(pin), set()):
                    upstream = design.pin_net(index, input_pin)
                    if upstream is not None and reaches(design, upstream, target, depth - 1, memo):
                        found = True
                        break
    memo[key] = found
    return found


def cone(design, net, target, depth, memo, leaves):
    """Build the logic from the flop's output to a net, at most depth cells deep, as a tree over leaf nets."""
    root, inverted = design.through_buffers(net)
    node = None
    if root == target:
        node = ("leaf", target)
    elif depth > 0 and reaches(design, root, target, depth, memo):
        index, pin = design.driver[root]
        master = design.masters[design.instances[index][1]]
        inputs = {}
        for input_pin in variables(master.tree(pin), set()):
            upstream = design.pin_net(index, input_pin)
            if upstream is None:
                inputs[input_pin] = ("const", 0)
            else:
                inputs[input_pin] = cone(design, upstream, target, depth - 1, memo, leaves)
        node = ("cell", master.tree(pin), inputs)
    if node is None:
        if root not in leaves:
            leaves[root] = len(leaves)
        node = ("leaf", root)
    return ("not", node) if inverted else node


def cone_value(node, values, full):
    kind = node[0]
    if kind == "leaf":
        return values[node[1]]
    if kind == "const":
        return full if node[1] else 0
    if kind == "not":
        return full ^ cone_value(node[1], values, full)
    inputs = {pin: cone_value(child, values, full) for pin, child in node[2].items()}
    return evaluate(node[1], inputs, full)


def flop_polarity(master, data_pin, output_pin):
    """True if the output pin shows the complement of what the data pin loaded, with scan off."""
    if not master.next_state or output_pin not in master.functions:
        raise CheckError(f"{master.name}: no next state or output function in the Liberty files")
    state, complement = master.flop_state[0], master.flop_state[1] if len(master.flop_state) > 1 else None
    results = []
    for data in (0, 1):
        values = {pin: 0 for pin in master.inputs()}
        values[data_pin] = data
        stored = evaluate(parse_function(master.next_state), values, 1)
        values = {state: stored}
        if complement:
            values[complement] = 1 - stored
        results.append(evaluate(master.tree(output_pin), values, 1))
    if results == [0, 1]:
        return False
    if results == [1, 0]:
        return True
    raise CheckError(f"{master.name}: output {output_pin} does not follow {data_pin}")


def classify(design, flop_index, data_pin, output_pin, polarity_cache):
    """Return None, or how the data input depends on the flop's own output: hold, hold deeper, arithmetic or none."""
    name, master_name, _ = design.instances[flop_index]
    master = design.masters[master_name]
    data = design.pin_net(flop_index, data_pin)
    output = design.pin_net(flop_index, output_pin)
    if data is None or output is None:
        return None
    memo = {}
    if not reaches(design, data, output, MAX_LOGIC_DEPTH, memo):
        return None
    leaves = {output: 0}
    tree = cone(design, data, output, MAX_LOGIC_DEPTH, memo, leaves)
    if len(leaves) > MAX_CONE_INPUTS:
        raise CheckError(f"{name}: {len(leaves)} inputs in the data cone, more than {MAX_CONE_INPUTS}")
    if master_name not in polarity_cache:
        polarity_cache[master_name] = flop_polarity(master, data_pin, output_pin)
    inverted = polarity_cache[master_name]

    # Split on the flop's own output
    full, masks = variable_masks(len(leaves))
    values = {net: masks[position] for net, position in leaves.items()}
    function = cone_value(tree, values, full)
    low = full ^ masks[0]
    at_zero = function & low
    at_one = (function >> 1) & low

    # Hold: the output stays as it is; toggle: it flips
    if inverted:
        hold = at_zero & (low ^ at_one)
        toggle = (low ^ at_zero) & at_one
    else:
        hold = (low ^ at_zero) & at_one
        toggle = at_zero & (low ^ at_one)
    if toggle:
        return "arithmetic"
    if not hold:
        return "none"

    # Flag a hold whose other inputs read the output again further back, as in a counter or state machine
    memo = {}
    for net in leaves:
        if net != output and reaches(design, net, output, DEEPER_LOGIC_DEPTH, memo):
            return "hold deeper"
    return "hold"


# Report

def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def table(headings, rows, right=()):
    widths = [len(heading) for heading in headings]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    lines = []
    for row in [headings] + rows:
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.rjust(widths[column]) if column in right else text.ljust(widths[column]))
        lines.append("  ".join(cells).rstrip())
        if row is headings:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Count clock gates, gated flops and hold multiplexers per unit.")
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("report", help="report file to write")
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    parser.add_argument("--liberty-dir", default=os.path.join(platform, "lib", "NLDM"),
                        help="folder of the Liberty files (default: PLATFORM_DIR/lib/NLDM)")
    parser.add_argument("--min-bits", type=int, default=4, help="fewest bits on one enable that get a gate")
    args = parser.parse_args()
    started = time.monotonic()

    # Drop an old report, so that a failed run leaves none behind
    report = Path(args.report)
    if report.is_file():
        report.unlink()

    try:
        lines = run(args)
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print(f"clock gating: FAIL  {error}", flush=True)
        return 1

    report.parent.mkdir(parents=True, exist_ok=True)
    report.write_text("\n".join(lines) + "\n")
    progress(f"wrote {args.report} in {time.monotonic() - started:.1f} s")
    return 0


def run(args):
    # Read the netlist and the cells it uses
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist {args.netlist}")
    progress(f"reading {args.netlist}")
    netlist = parse_netlist(args.netlist)
    top = netlist.module
    names = {master for _, master, _ in netlist.instances}
    progress(f"{len(netlist.instances)} instances of {len(names)} cells in module {top}")
    if not os.path.isdir(args.liberty_dir):
        raise CheckError(f"no Liberty folder {args.liberty_dir}")
    masters = {}
    for path in liberty_files(args.liberty_dir, names):
        read_liberty(path, names, masters)
    missing = sorted(names - set(masters))
    if missing:
        raise CheckError(f"cells not in the Liberty files: {', '.join(missing[:8])}")
    progress(f"read the pins and functions of {len(masters)} cells")
    design = Design(netlist, masters)

    # Sort the instances
    flops = []
    gates = []
    macros = []
    others = collections.Counter()
    for index, (name, master_name, _) in enumerate(design.instances):
        kind = masters[master_name].kind()
        if kind == "flop":
            flops.append(index)
        elif kind == "gate":
            gates.append(index)
        elif kind == "macro":
            macros.append(index)
        elif kind == "other":
            others[master_name] += 1
    if others:
        raise CheckError("cells that are neither logic, flop, clock gate nor macro: "
                         + ", ".join(f"{count} {name}" for name, count in sorted(others.items())))
    if not flops:
        raise CheckError("no flops found")
    for index in gates:
        master = masters[design.instances[index][1]]
        if not master.gate_output or not master.gate_clock:
            raise CheckError(f"{master.name}: no clock or gated clock pin in the Liberty files")
    progress(f"{len(flops)} flops, {len(gates)} clock gates, {len(macros)} macros")

    # Trace the clock pin of every flop and macro
    cache = {}
    sinks = []
    for index in flops:
        name, master_name, _ = design.instances[index]
        master = masters[master_name]
        clock_pin = master.flop_clock.strip().lstrip("(").rstrip(")")
        if clock_pin not in master.directions:
            raise CheckError(f"{master_name}: clock '{master.flop_clock}' is not a pin")
        net = design.pin_net(index, clock_pin)
        if net is None:
            raise CheckError(f"{name}: clock pin {clock_pin} is unconnected")
        gate, root = trace_clock(design, net, cache)
        sinks.append(("flop", index, gate, root))
    for index in macros:
        name, master_name, _ = design.instances[index]
        for clock_pin in sorted(masters[master_name].clock_pins):
            net = design.pin_net(index, clock_pin)
            if net is None:
                raise CheckError(f"{name}: clock pin {clock_pin} is unconnected")
            gate, root = trace_clock(design, net, cache)
            sinks.append(("macro", index, gate, root))
    gate_parents = {}
    for index in gates:
        master = masters[design.instances[index][1]]
        gate_parents[index] = trace_clock(design, design.pin_net(index, master.gate_clock), cache)
    progress(f"traced {len(sinks)} clock pins")

    # Give each gate the unit of the flops and macros behind it, also behind further gates
    gate_units = collections.defaultdict(collections.Counter)
    for kind, index, gate, _ in sinks:
        unit = unit_of(design.instances[index][0], top)
        while gate is not None:
            gate_units[gate][unit] += 1
            gate = gate_parents[gate][0]
    units = collections.defaultdict(collections.Counter)
    shared = []
    idle = []
    for index in gates:
        name = design.instances[index][0]
        instantiated = "." in name
        counts = gate_units.get(index)
        if not counts:
            idle.append(name)
            unit = unit_of(name, top)
        elif len(counts) == 1:
            unit = next(iter(counts))
        else:
            unit = unit_of(name, top)
            shared.append((name, counts))
        units[unit]["gates instantiated" if instantiated else "gates inferred"] += 1

    def inferred(gate):
        while gate is not None:
            if "." not in design.instances[gate][0]:
                return True
            gate = gate_parents[gate][0]
        return False

    roots = collections.defaultdict(collections.Counter)
    flop_gate = {}
    for kind, index, gate, root in sinks:
        unit = unit_of(design.instances[index][0], top)
        if kind == "flop":
            flop_gate[index] = gate
            units[unit]["flops"] += 1
            roots[root]["flops"] += 1
            if gate is not None:
                units[unit]["flops gated"] += 1
                roots[root]["flops gated"] += 1
            if inferred(gate):
                units[unit]["flops inferred"] += 1
        else:
            units[unit]["sram pins"] += 1
            if gate is not None:
                units[unit]["sram pins gated"] += 1

    # Find the flops whose data input reads their own output
    progress(f"looking for hold multiplexers within {MAX_LOGIC_DEPTH} cells of each data pin")
    polarity_cache = {}
    feedback = {}
    for index in flops:
        name, master_name, pins = design.instances[index]
        master = masters[master_name]
        if "D" not in master.directions:
            raise CheckError(f"{master_name}: no data pin D")
        for output_pin in [pin for pin, direction in master.directions.items() if direction == "output"]:
            if not pins.get(output_pin):
                continue
            found = classify(design, index, "D", output_pin, polarity_cache)
            if found and found != "none":
                feedback[index] = found
                break

    # Group them by register
    widths = collections.Counter(register_of(design.instances[index][0]) for index in flops)
    groups = {}
    for index, found in feedback.items():
        name = design.instances[index][0]
        kind = found.split()[0]
        key = (kind, register_of(name))
        group = groups.setdefault(key, {"unit": unit_of(name, top), "bits": 0, "inferred": 0, "deeper": 0,
                                        "cells": collections.Counter()})
        group["bits"] += 1
        if found == "hold deeper":
            group["deeper"] += 1
        if inferred(flop_gate[index]):
            group["inferred"] += 1
        cell = re.search(r"\$_([A-Z]+)_", name)
        group["cells"][cell.group(1) if cell else "-"] += 1
        units[group["unit"]]["hold bits" if kind == "hold" else "arithmetic bits"] += 1

    def hint(register, group):
        if widths[register] < args.min_bits:
            return f"{widths[register]}-bit register, under the {args.min_bits}-bit minimum"
        if group["inferred"] == group["bits"]:
            return "gated, and holds on a further condition"
        if not any(cell.endswith("E") for cell in group["cells"]):
            return "no enable on the cell, hold is in the next-state logic"
        return "enable without a gate"

    # Write the report
    lines = [f"Clock gating of {top}", "",
             f"Netlist: {args.netlist}",
             f"Liberty: {args.liberty_dir}",
             "A gate named with a hierarchy path comes from the RTL, the others were inferred in synthesis.",
             "A gate is counted in the unit of the flops and macros behind it, or under its own name",
             "where they lie in several units. Shares count a flop behind any gate, and 'by inferred'",
             "those behind an inferred gate.", ""]
    headings = ["unit", "gates inf", "gates inst", "flops", "gated", "share", "by inferred",
                "hold bits", "SRAM clk", "SRAM gated"]
    rows = []
    totals = collections.Counter()
    for unit in sorted(units):
        count = units[unit]
        totals.update(count)
        rows.append([unit, count["gates inferred"], count["gates instantiated"], count["flops"],
                     count["flops gated"], share(count["flops gated"], count["flops"]), count["flops inferred"],
                     count["hold bits"], count["sram pins"], count["sram pins gated"]])
    rows.append(["total", totals["gates inferred"], totals["gates instantiated"], totals["flops"],
                 totals["flops gated"], share(totals["flops gated"], totals["flops"]), totals["flops inferred"],
                 totals["hold bits"], totals["sram pins"], totals["sram pins gated"]])
    unit_table = table(headings, rows, right=range(1, 10))
    lines.append("Gates and gated flops by unit")
    lines += unit_table
    lines.append("")

    lines.append("Flops by clock port")
    lines += table(["port", "flops", "gated", "share"],
                   [[root, count["flops"], count["flops gated"], share(count["flops gated"], count["flops"])]
                    for root, count in sorted(roots.items())], right=(1, 2, 3))
    lines.append("")
    lines.append("Gates whose flops and macros lie in several units")
    lines += [f"  {name}: " + ", ".join(f"{unit} {number}" for unit, number in sorted(counts.items()))
              for name, counts in shared] or ["  none"]
    lines.append("Gates with no flop or macro behind them")
    lines += [f"  {name}" for name in idle] or ["  none"]
    lines.append("Macro clock pins")
    for kind, index, gate, root in sinks:
        if kind == "macro":
            source = design.instances[gate][0] if gate is not None else f"port {root}, no gate"
            lines.append(f"  {design.instances[index][0]}: {source}")
    lines.append("")

    hold_bits = sum(group["bits"] for (kind, _), group in groups.items() if kind == "hold")
    lines.append(f"Registers that hold through a multiplexer on D: {hold_bits} bits")
    lines.append(f"(D reads the flop's own output within {MAX_LOGIC_DEPTH} cells, buffers and inverters not counted,")
    lines.append("and for some value of the other inputs D equals the stored value. 'width' counts every bit")
    lines.append("of the register, 'deeper' the bits whose other inputs read the output again within")
    lines.append(f"{DEEPER_LOGIC_DEPTH} more cells (counters, state machines), 'cell' is the register kind in the instance name.)")
    headings = ["register", "unit", "width", "hold bits", "by inferred", "deeper", "cell", "hint"]
    rows = []
    for (kind, register), group in sorted(groups.items(), key=lambda item: (item[1]["unit"], item[0][1])):
        if kind == "hold":
            rows.append([register, group["unit"], widths[register], group["bits"], group["inferred"],
                         group["deeper"], "/".join(sorted(group["cells"])), hint(register, group)])
    lines += table(headings, rows, right=(2, 3, 4, 5))
    lines.append("")

    ungated = [group for (kind, _), group in groups.items() if kind == "hold" and group["inferred"] < group["bits"]]
    ungated_bits = sum(group["bits"] - group["inferred"] for group in ungated)
    narrow = sum(group["bits"] - group["inferred"] for (kind, register), group in groups.items()
                 if kind == "hold" and widths[register] < args.min_bits)
    enabled = sum(group["bits"] - group["inferred"] for group in ungated
                  if any(cell.endswith("E") for cell in group["cells"]))
    lines.append("Summary of the hold multiplexers")
    lines += table(["bits", "count"], [
        ["hold through a multiplexer", hold_bits],
        ["  of these behind no inferred gate", ungated_bits],
        ["    in registers under the minimum width", narrow],
        ["    with an enable on the cell", enabled],
        ["feed back through arithmetic (counters, toggles)", totals["arithmetic bits"]],
    ], right=(1,))
    lines.append("")

    arithmetic_bits = totals["arithmetic bits"]
    lines.append(f"Registers that feed back through arithmetic, not counted above: {arithmetic_bits} bits")
    rows = [[register, group["unit"], widths[register], group["bits"], group["inferred"],
             "/".join(sorted(group["cells"]))]
            for (kind, register), group in sorted(groups.items(), key=lambda item: (item[1]["unit"], item[0][1]))
            if kind != "hold"]
    lines += table(["register", "unit", "width", "bits", "by inferred", "cell"], rows, right=(2, 3, 4))

    for line in unit_table:
        print(line)
    progress(f"{hold_bits} bits hold through a multiplexer, {ungated_bits} of them behind no inferred gate")
    return lines

if __name__ == "__main__":
    sys.exit(main())
