#!/usr/bin/env python3
"""Write simulation models of the ASAP7 cells in every threshold flavour.

The kit ships behavioural models of the RVT cells only (suffix _R).  The
LVT (_L) and SLVT (_SL) cells have the same function, so each module is
written once for each suffix.  The user-defined primitives that the models
share are written once.
"""

import argparse
import pathlib
import re
import sys

SUFFIXES = ("R", "L", "SL")
BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)


def read_blocks(folder):
    primitives = {}
    modules = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))
    return primitives, modules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    primitives, modules = read_blocks(args.kit)
    if not modules:
        print(f"cell models: no models in {args.kit}", file=sys.stderr)
        return 1

    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in SUFFIXES:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            lines.append("`celldefine")
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            lines.append("`endcelldefine")

    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"cell models: {len(modules)} cells in {len(SUFFIXES)} flavours, "
          f"{len(primitives)} primitives, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
