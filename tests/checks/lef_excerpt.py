#!/usr/bin/env python3
"""Cut a small excerpt of an abstract: its header, a few pins, the supply pins and the obstructions."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--pins", nargs="+", default=["clk", "ring_clk", "ring_out_valid", "in_data[0]",
                                                      "out_data[0]", "VDD", "VSS"])
    parser.add_argument("--note", default="", help="first comment line of the excerpt")
    args = parser.parse_args()

    text = open(args.lef).read()
    text = "\n".join(line for line in text.splitlines() if not line.startswith("#")) + "\n"
    head = text[:text.index("  PIN ")]
    pins = {match.group(1): match.group(0)
            for match in re.finditer(r"  PIN (\S+)\n.*?  END \1\n", text, re.S)}
    tail = text[text.index("  OBS\n"):]
    with open(args.out, "w") as out:
        out.write(f"# {args.note}\n" if args.note else "")
        out.write(head + "".join(pins[name] for name in args.pins) + tail)


if __name__ == "__main__":
    main()
