#!/usr/bin/env python3
# Flop names of an ECO'd netlist

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(?:SDFH|DFFHQN)x\d_ASAP7_75t_[RLS]+\s+\\?(\S+)\s*\(", re.M)
TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")

parser = argparse.ArgumentParser(description="List the flops that the ECO stage kept under the layout's name, "
                                             "where synthesis names the same register bit by another flop kind")
parser.add_argument("synth", help="netlist of the ECO's synthesis")
parser.add_argument("final", help="routed netlist of the ECO")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def flops(path):
    names = FLOP.findall(Path(path).read_text())
    if not names:
        sys.exit(f"eco_renames: no flop found in {path}")
    return set(names)


synth = flops(args.synth)
final = flops(args.final)

# Pair the names that differ only in the flop kind
synth_by_bit = {}
for name in synth - final:
    synth_by_bit.setdefault(TYPE_SUFFIX.sub("", name), []).append(name)
pairs = []
unpaired = []
for name in sorted(final - synth):
    match = synth_by_bit.get(TYPE_SUFFIX.sub("", name), [])
    if len(match) == 1:
        pairs.append((name, match[0]))
    else:
        unpaired.append(name)
if unpaired:
    sys.exit(f"eco_renames: {len(unpaired)} flops of the routed netlist have no synthesized name, such as {unpaired[0]}")

with open(args.output, "w") as out:
    out.write("# routed name, synthesized name\n")
    for final_name, synth_name in pairs:
        out.write(f"{final_name} {synth_name}\n")
        print(f"eco_renames: {final_name} is {synth_name} in synthesis")
print(f"eco_renames: wrote {args.output} with {len(pairs)} names")
