#!/usr/bin/env python3
"""Copy a netlist with the scan input of one scan flop left open."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--flop", type=int, default=600, help="which scan flop, in file order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = list(re.finditer(r"^\s*SDF\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M))
    if len(flops) <= args.flop:
        print(f"cut scan: only {len(flops)} scan flops")
        return 1
    flop = flops[args.flop]
    body = flop.group(0)
    cut = re.sub(r"\.SI\([^()]*\)", ".SI()", body)
    if cut == body:
        print(f"cut scan: {flop.group(1)} has no SI connection")
        return 1
    open(args.out, "w").write(text[:flop.start()] + cut + text[flop.end():])
    print(f"cut scan: SI of {flop.group(1)} left open in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
