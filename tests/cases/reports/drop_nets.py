#!/usr/bin/env python3
"""Copy a SPEF and leave out the parasitics of every Nth net."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--every", type=int, default=10)
    args = parser.parse_args()

    # Copy line by line, skipping each Nth net from its D_NET to its END
    nets = 0
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                nets += 1
                skipping = nets % args.every == 0
                dropped += skipping
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    if dropped == 0:
        sys.exit(f"drop_nets: {args.spef} holds {nets} nets, none dropped")
    print(f"drop_nets: left out {dropped} of {nets} nets")


if __name__ == "__main__":
    main()
