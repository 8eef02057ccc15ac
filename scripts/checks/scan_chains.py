#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the shift simulation's DUT."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist  # noqa: E402

SCAN_FLOP = ("SDFH", "SDFL")
BUFFER = ("BUF", "HB")
INVERTER = ("INV",)
CLOCKS = ("clk", "ring_clk")
HIGH = ("rst_n", "ring_rst_n", "test_mode", "scan_en")


class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.flops = 0
        self.inversions = 0
        self.members = []
        self.fault = None


class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.outputs = outputs
        self.blocks = blocks
        self.driver = {}
        self.pins = {}
        for left, right in module.assigns:
            for first, second in zip(left, right):
                module.nets.join(first, second)
        for master, name, connections in module.instances:
            self.pins[name] = (master, connections)
            for pin, bits in connections.items():
                if not self.is_output(master, pin):
                    continue
                msb, lsb = self.pin_range(master, pin, len(bits))
                for offset, bit in enumerate(bits):
                    index = msb - offset if msb >= lsb else msb + offset
                    self.driver[module.nets.find(bit)] = (name, pin, index)

    def pin_range(self, master, pin, width):
        if master in self.blocks:
            return self.blocks[master].module.ranges.get(pin, (width - 1, 0))
        return width - 1, 0

    def is_output(self, master, pin):
        if master in self.blocks:
            return self.blocks[master].module.ports.get(pin) == "output"
        return pin in self.outputs.get(master, ())

    def root(self, bit):
        return self.module.nets.find(bit)

    def pin_bit(self, instance, pin, index):
        master, connections = self.pins[instance]
        bits = connections.get(pin, [])
        if not bits:
            return None
        msb, lsb = self.pin_range(master, pin, len(bits))
        return bits[msb - index if msb >= lsb else index - msb]

    def port_bit(self, bit):
        name = bit.split("[")[0]
        if self.module.ports.get(name) != "input" or name != "scan_in":
            return None
        return int(bit.split("[")[1].rstrip("]")) if "[" in bit else 0

    def trace(self, index, out_bit):
        chain = Chain(index)
        bit = self.root(out_bit)
        seen = set()
        while True:
            source = self.port_bit(bit)
            if source is not None:
                chain.source = source
                chain.members.reverse()
                return chain
            if bit.startswith("const"):
                chain.fault = f"tied to {bit[5]}"
                return chain
            if bit in seen:
                chain.fault = f"loop at net {bit}"
                return chain
            seen.add(bit)
            if bit not in self.driver:
                chain.fault = f"net {bit} has no driver"
                return chain
            instance, pin, pin_index = self.driver[bit]
            master, _ = self.pins[instance]
            if master.startswith(SCAN_FLOP) and pin == "QN":
                chain.flops += 1
                chain.inversions += 1
                chain.members.append(instance)
                step = self.pin_bit(instance, "SI", 0)
            elif master.startswith(BUFFER):
                step = self.pin_bit(instance, "A", 0)
            elif master.startswith(INVERTER):
                chain.inversions += 1
                step = self.pin_bit(instance, "A", 0)
            elif master in self.blocks and pin == "scan_out":
                inner = self.blocks[master].chains[pin_index]
                if inner.fault:
                    chain.fault = f"{instance} chain {pin_index}: {inner.fault}"
                    return chain
                chain.flops += inner.flops
                chain.inversions += inner.inversions
                chain.members.append(f"{instance}/chain{pin_index}")
                step = self.pin_bit(instance, "scan_in", inner.source)
            else:
                chain.fault = f"net {bit} is driven by {master} {instance}.{pin}"
                return chain
            if step is None:
                chain.fault = f"{instance} has no scan input connection"
                return chain
            bit = self.root(step)

    def scan_flops(self):
        own = sum(1 for master, _, _ in self.module.instances if master.startswith(SCAN_FLOP))
        total = own
        for master, _, _ in self.module.instances:
            if master in self.blocks:
                total += self.blocks[master].total_flops
        return own, total


def load_level(modules, name, outputs, blocks):
    if name not in modules:
        raise ValueError(f"no module {name}")
    level = Level(modules[name], outputs, blocks)
    outs = level.module.bits("scan_out") if "scan_out" in level.module.ports else []
    if not outs:
        raise ValueError(f"{name} has no scan_out port")
    outs.reverse()
    level.chains = [level.trace(index, bit) for index, bit in enumerate(outs)]
    level.own_flops, level.total_flops = level.scan_flops()
    return level


def write_dut(level, path):
    module = level.module
    chains = level.chains
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int SCAN_INPUTS = {len(module.bits('scan_in'))};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c.flops) for c in chains) + "};",
        "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c.inversions % 2) for c in chains) + "};",
        "localparam int SOURCE [CHAINS] = '{"
        + ", ".join(str(c.index if c.source is None else c.source) for c in chains) + "};",
        "localparam bit TRACED [CHAINS] = '{" + ", ".join("0" if c.fault else "1" for c in chains) + "};",
        "",
        "logic [SCAN_INPUTS-1:0] scan_in = '0;",
        "wire [CHAINS-1:0] scan_out;",
        "",
        f"{module.name} dut (",
    ]
    connections = []
    for port in module.port_order:
        direction = module.ports.get(port)
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in CLOCKS:
            value = "shift_clk"
        elif port in HIGH:
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"  .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block instantiated by the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF files giving pin directions")
    parser.add_argument("--dut", help="write the simulation's DUT include here")
    parser.add_argument("--list", help="write each chain's flops here")
    args = parser.parse_args()

    try:
        outputs = netlist.read_lef_directions(args.lef)
        blocks = {}
        for item in args.block:
            name, _, path = item.partition("=")
            blocks[name] = load_level(netlist.read_modules(path), name, outputs, {})
        level = load_level(netlist.read_modules(args.netlist), args.module, outputs, blocks)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN-TRACE FAIL cannot read the netlist: {error}")
        return 1

    for name, block in blocks.items():
        print(f"{name}: {len(block.chains)} chains, {block.total_flops} scan flops")
    print(f"{'chain':>5} {'from':>5} {'flops':>6} {'inverts':>7}  members")
    for chain in level.chains:
        source = "-" if chain.source is None else str(chain.source)
        blocks_on = sum(1 for member in chain.members if "/chain" in member)
        detail = chain.fault or f"{blocks_on} block chains"
        print(f"{chain.index:>5} {source:>5} {chain.flops:>6} {chain.inversions % 2:>7}  {detail}")

    if args.dut:
        write_dut(level, pathlib.Path(args.dut))
    if args.list:
        with open(args.list, "w") as handle:
            for chain in level.chains:
                handle.write(f"chain {chain.index} " + " ".join(chain.members) + "\n")

    chained = sum(chain.flops for chain in level.chains if not chain.fault)
    broken = [chain.index for chain in level.chains if chain.fault]
    sources = [chain.source for chain in level.chains if chain.source is not None]
    figure = f"{len(level.chains)} chains, {chained} of {level.total_flops} scan flops on them"
    if broken:
        print(f"SCAN-TRACE FAIL {figure}, chains {' '.join(map(str, broken))} broken")
        return 1
    if len(set(sources)) != len(sources):
        print(f"SCAN-TRACE FAIL {figure}, two chains start at one scan input")
        return 1
    if chained != level.total_flops:
        print(f"SCAN-TRACE FAIL {figure}")
        return 1
    print(f"SCAN-TRACE PASS {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
