#!/usr/bin/env python3
"""Share of SLVT cells in each level and over the whole hierarchy."""

import argparse
import collections
import gzip
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def def_masters(path):
    masters = collections.Counter()
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside and words[0] == "-" and len(words) >= 3:
                masters[words[2]] += 1
    return masters


def verilog_masters(path, module):
    with open_text(path) as handle:
        text = handle.read()
    bodies = re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M)
    if not bodies:
        raise ValueError(f"{path}: no module")
    chosen = [body for name, body in bodies if name == module] if module else [bodies[-1][1]]
    if not chosen:
        raise ValueError(f"{path}: no module {module}")
    masters = collections.Counter()
    for master, _ in VERILOG_INSTANCE.findall(chosen[0]):
        if master not in KEYWORDS:
            masters[master] += 1
    return masters


def read_masters(path, module):
    if re.search(r"\.def(\.gz)?$", path):
        return def_masters(path)
    return verilog_masters(path, module)


def count(masters):
    logic = slvt = 0
    for master, number in masters.items():
        flavour = CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        logic += number
        if flavour.group(1) == "SL":
            slvt += number
    return logic, slvt


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="netlist or DEF of the top")
    parser.add_argument("--top-module", default="chancel_pyr")
    parser.add_argument("--tile", help="netlist or DEF of the hardened tile")
    parser.add_argument("--tile-module", default="pyr_tile")
    parser.add_argument("--limit", type=float, default=32.0, help="highest share, percent")
    args = parser.parse_args()

    try:
        top = read_masters(args.top, args.top_module)
        tile = read_masters(args.tile, args.tile_module) if args.tile else None
    except (OSError, ValueError) as error:
        print(f"SLVT FAIL cannot read the netlist: {error}")
        return 1

    rows = []
    top_logic, top_slvt = count(top)
    rows.append((args.top_module, 1, top_logic, top_slvt))
    total_logic, total_slvt = top_logic, top_slvt

    if tile is not None:
        instances = top.get(args.tile_module, 0)
        if instances == 0:
            print(f"SLVT FAIL the top holds no instance of {args.tile_module}")
            return 1
        tile_logic, tile_slvt = count(tile)
        rows.append((args.tile_module, instances, tile_logic, tile_slvt))
        total_logic += instances * tile_logic
        total_slvt += instances * tile_slvt
        rows.append(("hierarchy", 1, total_logic, total_slvt))

    if total_logic == 0:
        print("SLVT FAIL no standard cells found")
        return 1

    print(f"{'level':<12} {'copies':>6} {'cells':>9} {'slvt':>9} {'share':>7}")
    worst = 0.0
    worst_name = ""
    for name, copies, logic, slvt in rows:
        share = percent(slvt, logic)
        print(f"{name:<12} {copies:>6} {logic:>9} {slvt:>9} {share:>6.1f}%")
        if share > worst:
            worst, worst_name = share, name

    figure = f"{worst:.1f}% in {worst_name}, limit {args.limit:.0f}%"
    if worst > args.limit:
        print(f"SLVT FAIL {figure}")
        return 1
    print(f"SLVT PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
