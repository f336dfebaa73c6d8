#!/usr/bin/env python3
"""Copy a SPEF and leave out the parasitics of every Nth net, or of one net named."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("out")
    parser.add_argument("--every", type=int, default=10)
    parser.add_argument("--net", help="leave out this net alone, named as in the design")
    args = parser.parse_args()

    # Copy line by line, skipping each chosen net from its D_NET to its END
    nets = 0
    dropped = 0
    skipping = False
    names = {}
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            fields = line.split()
            if args.net and not nets and len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                names[fields[0]] = fields[1]
            if line.startswith("*D_NET"):
                nets += 1
                if args.net:
                    skipping = names.get(fields[1], fields[1]) == args.net
                else:
                    skipping = nets % args.every == 0
                dropped += skipping
            if not skipping:
                target.write(line)
            if line.startswith("*END"):
                skipping = False
    if dropped == 0:
        chosen = f"no net {args.net}" if args.net else "none dropped"
        sys.exit(f"drop_nets: {args.spef} holds {nets} nets, {chosen}")
    print(f"drop_nets: left out {dropped} of {nets} nets")


if __name__ == "__main__":
    main()
