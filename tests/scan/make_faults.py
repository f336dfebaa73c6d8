#!/usr/bin/env python3
# Broken copies of a scan netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))
from scan_netlist import Netlist  # noqa: E402


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            current = int(line.split()[1])
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip())
    return chains


def statement_span(text, name):
    # Find the instance statement of one cell by its name
    match = re.search(r"^\s*\w+\s+" + re.escape(name) + r"\s*\(", text, re.M)
    if match is None:
        raise RuntimeError(f"no instance {name}")
    end = text.index(";", match.end())
    return match.start(), end


def set_pin(text, name, pin, net):
    start, end = statement_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s*|[^()\\])*\)", f".{pin}({net})", statement)
    if count != 1:
        raise RuntimeError(f"{name} has no single pin {pin}")
    return text[:start] + changed + text[end:]


def pin_net(netlist, name, pin):
    net = netlist.instances[name][1].get(pin)
    if net is None:
        raise RuntimeError(f"{name}.{pin} is open")
    # An escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description="write broken copies of a scan netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain members from the walk of the good netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    netlist = Netlist(arguments.netlist)
    chains = read_chains(arguments.chains)
    out = Path(arguments.out)
    expects = []

    # Swap the scan inputs of two flops at different places on chains 3 and 12
    first, second = chains[3][100], chains[12][200]
    copy = set_pin(text, first, "SI", pin_net(netlist, second, "SI"))
    copy = set_pin(copy, second, "SI", pin_net(netlist, first, "SI"))
    expects.append(("swap", copy, "3,12", "3,12", "-", "scan inputs of chain 3 flop 100 and chain 12 flop 200 swapped"))

    # Cut chain 5 by tying a scan input low
    copy = set_pin(text, chains[5][150], "SI", "1'b0")
    expects.append(("cut", copy, "5,coverage", "5", "-", "scan input of chain 5 flop 150 tied low"))

    # Leave a scan input of chain 30 open, which floats to unknown
    copy = set_pin(text, chains[30][60], "SI", "")
    expects.append(("open", copy, "30,coverage", "30", "30", "scan input of chain 30 flop 60 left open"))

    # Take one flop of chain 20 off scan_en, which the walk can't see
    copy = set_pin(text, chains[20][10], "SE", "1'b0")
    expects.append(("enable", copy, "20", "20", "-", "scan enable of chain 20 flop 10 tied low"))

    # Bypass one flop of chain 8, which leaves a whole but shorter chain and a flop on none
    bypassed, following = chains[8][50], chains[8][51]
    copy = set_pin(text, following, "SI", pin_net(netlist, bypassed, "SI"))
    copy = set_pin(copy, bypassed, "SI", "1'b0")
    expects.append(("bypass", copy, "coverage", "-", "-", "chain 8 flop 50 bypassed"))

    with (out / "expects.txt").open("w") as handle:
        for name, copy, failing, shifted, unknown, label in expects:
            folder = out / name
            folder.mkdir(parents=True, exist_ok=True)
            (folder / "giau_pacd.v").write_text(copy)
            handle.write(f"{name}\t{failing}\t{shifted}\t{unknown}\t{label}\n")
            print(f"scan shift faults: wrote {name}, {label}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, IndexError) as error:
        print(f"scan shift faults: could not build the copies, {error}")
        sys.exit(1)
