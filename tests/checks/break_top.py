#!/usr/bin/env python3
"""Copy a top DEF with one scan or pin fault, for the floorplan check's bad inputs."""

import argparse
import re
import sys


def swap_scan(text, first, second):
    # the scan inputs of a clk flop and a ring_clk flop trade nets, so each chain runs on in the other
    found = {}
    for flop in (first, second):
        pattern = re.compile(r"\( " + flop + r" SI \)")
        match = pattern.search(text)
        if not match:
            return None, f"no scan input of a flop matching {flop}"
        found[flop] = match
    (a, b) = sorted(found.values(), key=lambda match: match.start())
    text = text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():]
    return text, f"scan inputs of {a.group(0)} and {b.group(0)} swapped"


def move_pin(text, pin):
    # the pin goes to the north edge at the same x
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
    match = pattern.search(text)
    if not die or not match:
        return None, f"pin {pin} not found"
    y = int(die.group(4)) - 42
    text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {y}{match.group(4)}S" + text[match.end():]
    return text, f"pin {pin} moved to the north edge"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("out")
    parser.add_argument("--swap-scan", nargs=2, metavar="FLOP",
                        help="regular expressions for a clk flop and a ring_clk flop")
    parser.add_argument("--move-pin", metavar="PIN")
    args = parser.parse_args()

    text = open(args.def_path).read()
    if args.swap_scan:
        text, message = swap_scan(text, *args.swap_scan)
    elif args.move_pin:
        text, message = move_pin(text, args.move_pin)
    else:
        parser.error("give --swap-scan or --move-pin")
    if text is None:
        print(f"break top: {message}")
        return 1
    open(args.out, "w").write(text)
    print(f"break top: {message} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
