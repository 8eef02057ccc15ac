#!/usr/bin/env python3
"""Copy a top DEF with one tile moved to the east, widening the channel on its west side."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--tile", default=r"g_tile\[1\].u_tile")
    parser.add_argument("--east-um", type=float, default=3.0)
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(- " + re.escape(args.tile) + r" \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \))")
    match = pattern.search(text)
    if not match:
        print(f"move tile: {args.tile} not found")
        return 1
    x = int(match.group(2)) + round(args.east_um * units)
    text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
    open(args.out, "w").write(text)
    print(f"move tile: {args.tile} moved {args.east_um} um east in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
