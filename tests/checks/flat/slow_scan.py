#!/usr/bin/env python3
"""Copy the small scan hierarchy with the chain link between its tiles through delay cells."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--stages", type=int, default=150)
    parser.add_argument("--cell", default="HB4xp67_ASAP7_75t_R")
    args = parser.parse_args()

    text = open(args.netlist).read()
    link = ".scan_in(link)"
    if text.count(link) != 1 or "endmodule" not in text:
        print(f"slow scan: {args.netlist} has no single {link}")
        return 1
    text = text.replace("module tiny_scan_top ", "module tiny_scan_top_slow ", 1)
    text = text.replace(link, f".scan_in(link_{args.stages})")

    wires = "".join(f"  wire link_{stage};\n" for stage in range(1, args.stages + 1))
    cells = "".join(
        f"  {args.cell} u_link_{stage} (.A(link{'' if stage == 1 else f'_{stage - 1}'}), .Y(link_{stage}));\n"
        for stage in range(1, args.stages + 1))
    text = text.replace("endmodule", wires + cells + "endmodule", 1)
    open(args.out, "w").write(text)
    print(f"slow scan: link between the tiles through {args.stages} {args.cell} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
