#!/usr/bin/env python3
"""Copy hand-off constraints with the figure of their first input delay -max moved, as though the
clock arrival it holds had been measured wrongly."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("out")
    parser.add_argument("--by", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    text = open(args.sdc).read()
    match = re.search(r"^(set_input_delay -clock \S+ -max )(-?[\d.]+)", text, re.MULTILINE)
    if not match:
        print(f"shift arrival: no input delay -max in {args.sdc}")
        return 1
    figure = float(match.group(2)) + args.by
    text = text[:match.start(2)] + f"{figure:.3f}" + text[match.end(2):]
    open(args.out, "w").write(text)
    print(f"shift arrival: {match.group(2)} ps made {figure:.3f} ps in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
