#!/usr/bin/env python3
"""Write the power and cell record of a built release from sign-off's power tables and the layout DEFs."""

import argparse
import collections
import hashlib
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
import netlist  # noqa: E402

TOP = "chancel_pyr"
TILE = "pyr_tile"
STAGES = ["floorplan", "pdn", "gplace", "place", "clock", "route", "eco", "ports", "final"]
STAGE_NAMES = {
    "floorplan": "synthesis",
    "pdn": "power grid",
    "gplace": "global placement repair",
    "place": "placement repair",
    "clock": "clock stage",
    "route": "route-stage repair",
    "eco": "eco stage",
    "ports": "port hold stage",
    "final": "finish",
}
SUMMARIES = {"place": "place", "clock": "clock", "final": "finish"}
LAYERS = [f"M{index}" for index in range(1, 8)]
ROUNDING_MW = 0.005


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def need(path):
    if not path.is_file():
        fail(f"missing input {path}")
    return path


# cell kinds

PHYSICAL_NAME = re.compile(r"^(FILLER|TAP|PHY)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLOP_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
GATE_CELL = re.compile(r"^ICG")
REPEATER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

NAME_KINDS = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock tree", re.compile(r"^(clkbuf|clkinv|clk_macro_buffer|tile_clock_delay)")),
    ("scan_en tree", re.compile(r"^scan_en_tree")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("slew, load and fanout", re.compile(r"^(load_slew|max_length|max_cap|fanout|wire\d)")),
    ("rebuffering", re.compile(r"^(rebuffer|split)")),
    ("rebuilt logic", re.compile(r"^remap")),
    ("synthesis names", re.compile(r"^_\d+_$|[.$]")),
]


def name_kind(name):
    for kind, pattern in NAME_KINDS:
        if pattern.search(name):
            return kind
    return "other"


def is_macro(master):
    return master == TILE or master.startswith("fakeram")


def vt_of(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


# readers

def read_components(path):
    cells = {}
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                    expected = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                break
            words = line.split()
            if words and words[0] == "-":
                if len(words) < 3:
                    fail(f"{path}: cannot read component line {line.strip()!r}")
                cells[words[1].replace("\\", "")] = words[2]
    if not inside:
        fail(f"{path}: no COMPONENTS section")
    if len(cells) != expected:
        fail(f"{path}: {len(cells)} components read, the section gives {expected}")
    return cells


POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Net:
    __slots__ = ("name", "pins", "use", "wire", "driver")

    def __init__(self, name):
        self.name = name
        self.pins = []
        self.use = "SIGNAL"
        self.wire = collections.Counter()
        self.driver = None


def add_route(net, text, units):
    words = text.split()
    if not words:
        return
    layer = words[0]
    points = POINT.findall(RECT.sub("", text))
    x = y = None
    for px, py in points:
        nx = x if px == "*" else int(px)
        ny = y if py == "*" else int(py)
        if x is not None:
            net.wire[layer] += (abs(nx - x) + abs(ny - y)) / units
        x, y = nx, ny


def read_layout(path):
    """Ports and nets of a routed DEF, with the routed length of each net on each layer."""
    ports = {}
    nets = {}
    units = None
    section = None
    net = None
    routing = False
    port = None
    with open(need(path)) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("PINS "):
                    section = "PINS"
                elif text.startswith("NETS "):
                    section = "NETS"
                    expected = int(text.split()[1])
                continue
            if text.startswith("END PINS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "PINS":
                words = text.split()
                if words and words[0] == "-":
                    port = words[1].replace("\\", "")
                    ports[port] = None
                if "DIRECTION" in words:
                    ports[port] = words[words.index("DIRECTION") + 1]
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                net = nets[name] = Net(name)
                routing = False
                text = text[2 + len(text.split()[1]):]
            if net is None:
                fail(f"{path}: net text before any net: {text!r}")
            if text.startswith("+ ROUTED") or text.startswith("+ FIXED") or text.startswith("NEW "):
                routing = True
                add_route(net, text.split(None, 2)[2] if text.startswith("+") else text[4:], units)
                continue
            if routing:
                if text.startswith("+") or text == ";":
                    routing = False
                else:
                    fail(f"{path}: cannot read routing line {text!r} of net {net.name}")
            if "+ USE" in text:
                net.use = text.split("+ USE")[1].split()[0]
            head = text.split("+")[0]
            for inst, pin in CONNECTION.findall(head):
                net.pins.append((inst.replace("\\", ""), pin.replace("\\", "")))
    if units is None:
        fail(f"{path}: no UNITS line")
    if len(nets) != expected:
        fail(f"{path}: {len(nets)} nets read, the section gives {expected}")
    return ports, nets


def read_power(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(field) * 1000 for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
            if abs(sum(values[:3]) - values[3]) > 1e-6:
                fail(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FULL_RATE = 0.95


def read_activity(path):
    toggles = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot read {line[:80]!r}")
            try:
                toggles[match.group(1).replace("\\", "")] = float(match.group(2))
            except ValueError:
                fail(f"{path}:{number}: cannot read {line[:80]!r}")
    if "clk" not in toggles:
        fail(f"{path}: no activity of the port clk")
    return toggles


def register_group(name):
    name = re.sub(r"\[\d+\]", "[*]", name.split("$")[0])
    return ".".join(name.split(".")[:4])


def full_rate_flops(power, toggles):
    """Flops whose clock pin toggles with the core clock on nearly every edge, by register group."""
    clock = toggles["clk"]
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    total = [0, 0.0]
    for name, row in power.items():
        if not FLOP_CELL.match(row[0]):
            continue
        pin = toggles.get(f"{name}.CLK")
        if pin is None:
            fail(f"no activity for the clock pin of {name}")
        if pin < FULL_RATE * clock:
            continue
        group = groups[register_group(name)]
        group[0] += 1
        group[1] += row[4]
        group[2] += toggles.get(f"{name}.D", 0.0) / clock
        total[0] += 1
        total[1] += row[4]
    return groups, total


def read_report(path):
    with open(need(path)) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    wanted = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "macro_power_mw", "leakage_power_mw"]
    missing = [key for key in wanted if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return figures, notes


def read_inserted(path):
    lines = []
    with open(need(path)) as handle:
        for line in handle:
            if re.search(r"\bInserted \d+", line):
                lines.append(line.strip())
    return lines


def read_summary_cells(path):
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "cells":
                return int(words[1])
    fail(f"{path}: no cells line")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# origin of each cell from the stage it first appears in

def stage_cells(build, level):
    cells = {}
    for stage in STAGES:
        if stage == "final":
            path = build / level / "final" / f"{level}.def"
        else:
            path = build / level / f"{stage}.def"
        cells[stage] = read_components(path)
    return cells


def origins(stages):
    first = {}
    for stage in STAGES:
        for name in stages[stage]:
            first.setdefault(name, stage)
    return first


def origin_label(name, master, first_stage):
    if PHYSICAL_NAME.search(name) or PHYSICAL_CELL.search(master):
        return "physical cells"
    if is_macro(master):
        return "macros"
    if first_stage == "floorplan":
        return "synthesis"
    kind = "tie cells" if master.startswith("TIE") else name_kind(name)
    if kind in ("clock tree", "scan_en tree"):
        return kind
    if kind == "synthesis names":
        kind = "other"
    return f"{STAGE_NAMES[first_stage]}, {kind}"


def shown(label):
    if ", " in label:
        stage, kind = label.split(", ", 1)
        return f"{kind} ({stage})"
    return label


def power_class(name, master, origin):
    if origin in ("physical cells", "macros"):
        return origin
    if name_kind(name) == "clock tree":
        return "clock tree"
    if GATE_CELL.search(master):
        return "clock gates"
    if FLOP_CELL.search(master):
        return "flops"
    if name_kind(name) == "hold buffers":
        return "hold buffers"
    if origin == "synthesis":
        return "logic from synthesis"
    return origin


# units of the top

UNIT_ORDER = [
    "tile-side registers", "request queues", "return queues", "bank interface",
    "stall and broadcast", "input and output", "ring", "configuration", "sequencer and dispatch",
    "clock tree", "scan enable tree", "scan chains", "resets and test", "tile ids",
]
PORT = r"^g_group\[\d+\]\.u_group\.g_port\[\d+\]\.u_port\."
GROUP = r"^g_group\[\d+\]\.u_group\."
UNIT_NAMES = [
    ("tile-side registers", re.compile(PORT + r"(u_tile_side|t_valid|t_fresh)\b")),
    ("request queues", re.compile(PORT + r"u_queue\b")),
    ("return queues", re.compile(PORT + r"(u_return_queue|u_return|ret_valid)\b")),
    ("bank interface", re.compile(GROUP + r"(g_bank|served_read|served_port|u_out_return|out_ret_valid)\b")),
    ("stall and broadcast", re.compile(r"\bu_stall_gate\.|^u_stall\.|^u_broadcast\.|"
                                       r"^u_dispatch\.(u_beat|bc_beat_valid)\b")),
    ("input and output", re.compile(r"^(u_input|u_output)\.")),
    ("ring", re.compile(r"^(u_ring|u_ring_reset)\.")),
    ("configuration", re.compile(r"^u_config\.")),
    ("sequencer and dispatch", re.compile(r"^(u_sequencer|u_dispatch)\.")),
    ("clock tree", re.compile(r"^(clkbuf|clkinv|clk_macro_buffer|tile_clock_delay)")),
    ("scan enable tree", re.compile(r"^scan_en_tree")),
    ("resets and test", re.compile(r"^(u_core_reset\.|logic_rst_n\b)")),
]
NO_MODULE = re.compile(r"^(_\d+_|rebuffer\d+|split\d+|load_slew\d+|max_length\d+|max_cap\d+|fanout\d+|wire\d+|"
                       r"input\d+|output\d+|remap\d+|hold\d+|clockgate\$_\d+)$")
TILE_PIN_UNITS = {
    "stall": "stall and broadcast", "rsp_valid": "return queues", "rsp_data": "return queues",
    "scan_in": "scan chains", "scan_en": "scan enable tree", "clk": "clock tree",
    "rst_n": "resets and test", "test_mode": "resets and test", "tile_id": "tile ids",
}


def named_unit(name):
    for unit, pattern in UNIT_NAMES:
        if pattern.search(name):
            return unit
    return None


def port_unit(port):
    base = port.split("[")[0]
    if base in ("clk", "ring_clk"):
        return "clock tree"
    if base.startswith("ring_"):
        return "ring"
    if base in ("scan_in", "scan_out"):
        return "scan chains"
    if base == "scan_en":
        return "scan enable tree"
    if base in ("rst_n", "test_mode"):
        return "resets and test"
    return "input and output"


def tile_pin_unit(pin):
    base = pin.split("[")[0]
    if base.startswith("bc_"):
        return "stall and broadcast"
    return TILE_PIN_UNITS.get(base)


def majority(counter, order):
    if not counter:
        return None
    rank = {label: index for index, label in enumerate(order)}
    return min(counter, key=lambda label: (-counter[label], rank.get(label, len(rank)), label))


def propagate(cells, direct, neighbours, order):
    """Label each cell by its nearest labelled neighbours, by majority; cells in a loop are skipped."""
    state = {}
    for root in cells:
        if root in state:
            continue
        stack = [(root, 0)]
        while stack:
            cell, phase = stack.pop()
            if phase == 0:
                if cell in state:
                    continue
                labels = direct(cell)
                if labels:
                    state[cell] = majority(labels, order)
                    continue
                state[cell] = ...
                stack.append((cell, 1))
                stack.extend((other, 0) for other in neighbours(cell) if other not in state)
            else:
                votes = collections.Counter(state[other] for other in neighbours(cell)
                                            if state.get(other) not in (None, ...))
                state[cell] = majority(votes, order)
    return {cell: (None if label is ... else label) for cell, label in state.items()}


class Design:
    def __init__(self, cells, ports, nets, outputs):
        self.cells = cells
        self.ports = ports
        self.nets = nets
        self.sinks = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.output_nets = collections.defaultdict(list)
        self.undriven = 0
        unknown = set()
        for net in nets.values():
            for inst, pin in net.pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        net.driver = (inst, pin)
                    continue
                master = cells.get(inst)
                if master is None:
                    fail(f"net {net.name} names instance {inst}, which the DEF does not place")
                if master not in outputs:
                    unknown.add(master)
                elif pin.split("[")[0] in outputs[master]:
                    net.driver = (inst, pin)
            if net.driver is None:
                if any(inst != "PIN" for inst, _ in net.pins) and net.use not in ("POWER", "GROUND"):
                    self.undriven += 1
                continue
            for inst, pin in net.pins:
                if (inst, pin) == net.driver:
                    continue
                self.sinks[net.name].append((inst, pin))
                if inst != "PIN":
                    self.inputs[inst].append((net.name, pin))
            if net.driver[0] != "PIN":
                self.output_nets[net.driver[0]].append(net.name)
        if unknown:
            fail(f"no LEF gives the pins of {', '.join(sorted(unknown)[:5])}")

    def sink_cells(self, cell):
        for net in self.output_nets[cell]:
            yield from self.sinks[net]

    def source_cells(self, cell):
        for net, pin in self.inputs[cell]:
            yield self.nets[net].driver


def attribute_units(design):
    cells = design.cells
    transparent = {name for name in cells if named_unit(name) == "clock tree"}
    unnamed = [name for name, master in cells.items()
               if not PHYSICAL_NAME.search(name) and not is_macro(master) and named_unit(name) is None]
    odd = [name for name in unnamed if not NO_MODULE.search(name) and not cells[name].startswith("TIE")]
    if odd:
        fail(f"{len(odd)} instances of the top match no unit and no module-less name, e.g. {odd[:3]}")
    unnamed_set = set(unnamed)

    def sink_unit(inst, pin):
        if inst == "PIN":
            return port_unit(pin)
        master = cells[inst]
        if master == TILE:
            return tile_pin_unit(pin)
        if is_macro(master):
            return "bank interface"
        return named_unit(inst)

    def direct(cell):
        labels = collections.Counter()
        for inst, pin in design.sink_cells(cell):
            if inst in unnamed_set or inst in transparent:
                continue
            unit = sink_unit(inst, pin)
            if unit:
                labels[unit] += 1
        return labels

    def neighbours(cell):
        return [inst for inst, _ in design.sink_cells(cell) if inst in unnamed_set or inst in transparent]

    forward = propagate(unnamed, direct, neighbours, UNIT_ORDER)
    units = {}
    for name, master in cells.items():
        if PHYSICAL_NAME.search(name) or is_macro(master):
            continue
        units[name] = named_unit(name) or forward.get(name)
    return units, unnamed_set


# repeater trees of the top

def endpoint_label(design, units, inst, pin, as_driver):
    if inst == "PIN":
        return port_unit(pin)
    master = design.cells[inst]
    base = pin.split("[")[0]
    if master == TILE:
        if base in ("scan_in", "scan_out"):
            return "scan chains"
        if base == "scan_en":
            return "scan enable tree"
        return "tiles"
    if is_macro(master):
        return "banks"
    if not as_driver and base == "SI":
        return "scan chains"
    if not as_driver and base == "SE":
        return "scan enable tree"
    return units.get(inst)


def bus_of(design, inst, pin):
    if inst == "PIN":
        return "port " + pin.split("[")[0]
    master = design.cells[inst]
    if is_macro(master):
        return re.sub(r"\[\d+\]", "[*]", inst) + " " + pin.split("[")[0]
    return re.sub(r"\[\d+\]", "[*]", inst.split("$")[0])


TEST_UNITS = ("scan chains", "scan enable tree")


def repeater_trees(design, units, unnamed):
    cells = design.cells
    clock_cells = {name for name, master in cells.items()
                   if named_unit(name) == "clock tree" or GATE_CELL.search(master)}

    def repeater(inst):
        return inst != "PIN" and inst not in clock_cells and REPEATER_CELL.search(cells[inst]) is not None

    # drivers without a name are labelled by their nearest named sources
    def direct(cell):
        labels = collections.Counter()
        for inst, pin in design.source_cells(cell):
            if inst != "PIN" and inst in unnamed:
                continue
            label = endpoint_label(design, units, inst, pin, True)
            if label:
                labels[label] += 1
        return labels

    def neighbours(cell):
        return [inst for inst, _ in design.source_cells(cell) if inst != "PIN" and inst in unnamed]

    backward = propagate(sorted(unnamed), direct, neighbours, UNIT_ORDER)

    trees = []
    covered = set()
    for net in design.nets.values():
        if net.driver is None or net.use == "CLOCK":
            continue
        root_inst, root_pin = net.driver
        if repeater(root_inst) or root_inst in clock_cells:
            continue
        if root_inst == "PIN" and port_unit(root_pin) == "clock tree":
            continue
        repeaters = []
        wire = collections.Counter(net.wire)
        sinks = []
        frontier = [net.name]
        while frontier:
            name = frontier.pop()
            for inst, pin in design.sinks[name]:
                if repeater(inst):
                    if inst in covered:
                        continue
                    covered.add(inst)
                    repeaters.append(inst)
                    for out in design.output_nets[inst]:
                        wire.update(design.nets[out].wire)
                        frontier.append(out)
                else:
                    sinks.append((inst, pin))
        if not repeaters:
            continue
        if root_inst != "PIN" and root_inst in unnamed:
            driver = backward.get(root_inst)
            driver_bus = None
        else:
            driver = endpoint_label(design, units, root_inst, root_pin, True)
            driver_bus = bus_of(design, root_inst, root_pin)
        sink_labels = collections.Counter(endpoint_label(design, units, inst, pin, False) for inst, pin in sinks)
        sink_labels.pop(None, None)
        functional = collections.Counter({label: number for label, number in sink_labels.items()
                                          if label not in TEST_UNITS})
        sink = majority(functional or sink_labels, UNIT_ORDER)
        if sink in TEST_UNITS or driver in TEST_UNITS and not sink:
            label = sink or driver
        else:
            label = f"{driver or 'unattributed'} to {sink or 'unattributed'}"
        if driver_bus is None or driver_bus.startswith("_"):
            buses = collections.Counter(bus_of(design, inst, pin) for inst, pin in sinks
                                        if inst == "PIN" or inst not in unnamed)
            driver_bus = majority(buses, []) or f"unnamed logic of the {driver or 'unattributed'}"
        hold = sum(1 for inst in repeaters if name_kind(inst) == "hold buffers")
        trees.append({"label": label, "repeaters": len(repeaters), "hold": hold, "wire": wire, "bus": driver_bus})
    stray = [name for name in cells if repeater(name) and name not in covered]
    return trees, stray


# tables

def mw(value):
    return f"{value:,.2f}"


def count(value):
    return f"{value:,d}"


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")


def stage_rank(label):
    for index, stage in enumerate(STAGES):
        if label.startswith(STAGE_NAMES[stage] + ","):
            return index
    return 0


def class_rows(power, origin_of, report_own):
    groups = collections.OrderedDict((key, [0, 0.0, 0.0, 0.0, 0.0]) for key in (
        "clock tree", "clock gates", "flops", "logic from synthesis"))
    for name, (master, internal, switching, leakage, total) in power.items():
        origin = origin_of(name, master)
        key = power_class(name, master, origin)
        if key == "macros":
            continue
        row = groups.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
        if key != "physical cells":
            row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
    fixed = ["clock tree", "clock gates", "flops", "logic from synthesis"]
    inserted = sorted((key for key in groups if key not in fixed + ["hold buffers", "physical cells"]),
                      key=lambda key: (stage_rank(key), key))
    order = fixed + inserted + ["hold buffers", "physical cells"]
    rows = [(key, groups[key]) for key in order if key in groups]
    total = [sum(row[index] for _, row in rows) for index in range(5)]
    if abs(total[4] - report_own) > ROUNDING_MW:
        fail(f"the class rows add up to {total[4]:.4f} mW, sign-off's cells to {report_own:.4f} mW")
    return rows, total


def class_table(lines, rows, total, first_rows=()):
    body = []
    for label, cells, power in first_rows:
        body.append([label, count(cells) if cells is not None else "", "", "", "", mw(power)])
    for key, (cells, internal, switching, leakage, power) in rows:
        if key == "physical cells" and power == 0:
            continue
        body.append([shown(key), count(cells), mw(internal), mw(switching), mw(leakage), mw(power)])
    body.append(["**total of the cells**", count(total[0]), mw(total[1]), mw(total[2]), mw(total[3]),
                 mw(total[4])])
    table(lines, ["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)"], body,
          [34, 10, 12, 12, 12, 12])


def stage_table(lines, stages, first):
    labels = collections.OrderedDict()
    for stage in STAGES:
        for name, master in stages[stage].items():
            label = origin_label(name, master, first[name])
            labels.setdefault(label, [0] * len(STAGES))
            labels[label][STAGES.index(stage)] += 1
    removed = [0] * len(STAGES)
    resized = [0] * len(STAGES)
    removed_by = collections.defaultdict(collections.Counter)
    for index in range(1, len(STAGES)):
        before, after = stages[STAGES[index - 1]], stages[STAGES[index]]
        for name, master in before.items():
            if name not in after:
                if not PHYSICAL_NAME.search(name):
                    removed[index] += 1
                    removed_by[STAGES[index]][origin_label(name, master, first[name])] += 1
            elif after[name] != master and not PHYSICAL_NAME.search(name):
                resized[index] += 1
    ordered = sorted(labels, key=lambda label: (
        label == "physical cells", label == "macros", min(i for i, n in enumerate(labels[label]) if n)))
    body = [[shown(label)] + [count(value) for value in labels[label]] for label in ordered]
    logic = [sum(labels[label][index] for label in labels if label != "physical cells")
             for index in range(len(STAGES))]
    body.append(["**cells but physical**"] + [count(value) for value in logic])
    body.append(["removed since the stage before"] + [""] + [count(value) for value in removed[1:]])
    body.append(["resized or swapped"] + [""] + [count(value) for value in resized[1:]])
    table(lines, ["origin"] + STAGES, body, [30] + [8] * len(STAGES))
    return logic, removed_by


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path, help="folder of the layout stages")
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="folder of sign-off's results")
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--release", required=True)
    parser.add_argument("--run", required=True, help="sentence naming the run the inputs come from")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    if not args.run.strip() or not args.release.strip():
        fail("the run and the release must be named")

    # sign-off's power
    top_power = read_power(args.signoff / TOP / "power" / "instances.tsv")
    tile_power = read_power(args.signoff / TILE / "power" / "instances.tsv")
    top_figures, top_notes = read_report(args.signoff / TOP / "report.json")
    tile_figures, tile_notes = read_report(args.signoff / TILE / "report.json")
    top_toggles = read_activity(args.signoff / TOP / "activity" / "activity.tcl")
    tile_toggles = read_activity(args.signoff / TILE / "activity" / "activity.tcl")

    # layout
    for path in args.lef:
        need(path)
    outputs = netlist.read_lef_directions([str(path) for path in args.lef])
    top_stages = stage_cells(args.build, TOP)
    tile_stages = stage_cells(args.build, TILE)
    top_first = origins(top_stages)
    tile_first = origins(tile_stages)
    ports, nets = read_layout(args.build / TOP / "final" / f"{TOP}.def")
    final_cells = top_stages["final"]
    if set(final_cells) != set(top_power):
        missing = set(final_cells) ^ set(top_power)
        fail(f"the final DEF and the power table differ in {len(missing)} instances, e.g. {sorted(missing)[:3]}")
    if set(tile_stages["final"]) != set(tile_power):
        fail("the tile's final DEF and its power table differ in their instances")
    design = Design(final_cells, ports, nets, outputs)
    if design.undriven:
        fail(f"{design.undriven} signal nets of the top have no driver")
    # the layout's summaries count cells without macros and fillers
    for level, stages in ((TOP, top_stages), (TILE, tile_stages)):
        for stage, report in SUMMARIES.items():
            listed = read_summary_cells(args.build / level / "reports" / f"{report}_summary.txt")
            counted = sum(1 for name, master in stages[stage].items()
                          if not is_macro(master) and not name.startswith("FILLER"))
            if listed != counted:
                fail(f"{level} {stage}: the DEF holds {counted} cells, its summary {listed}")
    inserted_lines = {level: {stage: read_inserted(args.build / level / "logs" / f"{stage}.log")
                              for stage in ("gplace", "place", "clock", "route", "eco", "ports")}
                      for level in (TOP, TILE)}

    # levels
    tiles = [name for name, row in top_power.items() if row[0] == TILE]
    banks = [name for name, row in top_power.items() if is_macro(row[0]) and row[0] != TILE]
    tile_mw = tile_figures["power_mw"]
    bank_liberty = sum(top_power[name][4] for name in banks)
    bank_added = (top_figures["macro_power_mw"] - len(tiles) * tile_mw - bank_liberty) / len(banks)
    if bank_added < 0:
        fail("the macro power is below the tiles' and the banks' Liberty power")
    if any(top_power[name][4] for name in tiles):
        fail("the power table gives the tiles power of their own, which the levels would count twice")
    banks_mw = bank_liberty + len(banks) * bank_added
    tiles_mw = len(tiles) * tile_mw
    top_total = top_figures["power_mw"]
    own_report = top_figures["clock_power_mw"] + top_figures["sequential_power_mw"] + \
        top_figures["combinational_power_mw"]
    own_mw = top_total - banks_mw - tiles_mw
    if abs(own_mw - own_report) > ROUNDING_MW:
        fail(f"the top's own power is {own_mw:.4f} mW less the macros, {own_report:.4f} mW by its groups")
    tile_own_report = tile_figures["clock_power_mw"] + tile_figures["sequential_power_mw"] + \
        tile_figures["combinational_power_mw"] + tile_figures["macro_power_mw"]
    if abs(tile_own_report - tile_mw) > ROUNDING_MW:
        fail("the tile's power groups do not add up to its power")

    # classes
    def top_origin(name, master):
        return origin_label(name, master, top_first[name])

    def tile_origin(name, master):
        return origin_label(name, master, tile_first[name])

    own_power = {name: row for name, row in top_power.items() if not is_macro(row[0])}
    top_rows, top_sum = class_rows(own_power, top_origin, own_report)
    tile_rows, tile_sum = class_rows(tile_power, tile_origin, tile_mw)
    clock_rows = sum(row[4] for key, row in top_rows if key in ("clock tree", "clock gates"))
    flop_rows = sum(row[4] for key, row in top_rows if key == "flops")

    # leakage by threshold voltage
    leakage = collections.OrderedDict((vt, [0, 0.0]) for vt in ("R", "L", "SL"))
    for name, (master, _, _, leak, _) in own_power.items():
        if PHYSICAL_NAME.search(name) or PHYSICAL_CELL.search(master):
            continue
        vt = vt_of(master)
        if vt is None:
            fail(f"{name} ({master}) has no threshold voltage in its cell name")
        leakage[vt][0] += 1
        leakage[vt][1] += leak
    physical_leakage = sum(row[3] for name, row in own_power.items()
                           if PHYSICAL_NAME.search(name) or PHYSICAL_CELL.search(row[0]))
    bank_leakage = sum(top_power[name][3] for name in banks)
    leakage_sum = sum(row[1] for row in leakage.values()) + bank_leakage + physical_leakage
    if abs(leakage_sum - top_figures["leakage_power_mw"]) > ROUNDING_MW:
        fail(f"leakage adds up to {leakage_sum:.4f} mW, sign-off gives {top_figures['leakage_power_mw']:.4f} mW")

    # units
    units, unnamed = attribute_units(design)
    unit_rows = collections.OrderedDict((unit, [0, 0, 0, 0.0, 0.0, 0.0, 0.0]) for unit in UNIT_ORDER)
    unit_rows[None] = [0, 0, 0, 0.0, 0.0, 0.0, 0.0]
    for name, unit in units.items():
        master, internal, switching, leak, total = own_power[name]
        row = unit_rows[unit]
        row[0] += 1
        row[1] += 1 if FLOP_CELL.search(master) else 0
        row[2] += 1 if name in unnamed else 0
        row[3] += internal
        row[4] += switching
        row[5] += leak
        row[6] += total
    physical_power = sum(row[4] for name, row in own_power.items() if name not in units)
    unit_total = sum(row[6] for row in unit_rows.values()) + physical_power
    if abs(unit_total - own_report) > ROUNDING_MW:
        fail(f"the units add up to {unit_total:.4f} mW, the top's own power is {own_report:.4f} mW")
    unattributed = unit_rows[None][0]

    # repeater trees
    trees, stray = repeater_trees(design, units, unnamed)
    classes = collections.defaultdict(lambda: {"trees": 0, "repeaters": 0, "hold": 0,
                                               "wire": collections.Counter()})
    buses = collections.defaultdict(lambda: {"trees": 0, "repeaters": 0, "wire": 0.0, "label": collections.Counter()})
    for tree in trees:
        row = classes[tree["label"]]
        row["trees"] += 1
        row["repeaters"] += tree["repeaters"]
        row["hold"] += tree["hold"]
        row["wire"].update(tree["wire"])
        bus = buses[tree["bus"]]
        bus["trees"] += 1
        bus["repeaters"] += tree["repeaters"]
        bus["wire"] += sum(tree["wire"].values())
        bus["label"][tree["label"]] += tree["repeaters"]
    all_wire = collections.Counter()
    for net in nets.values():
        all_wire.update(net.wire)
    if any(layer not in LAYERS for layer, length in all_wire.items() if length):
        fail(f"signal wire on layers beyond M7: {sorted(layer for layer in all_wire if layer not in LAYERS)}")

    # record
    lines = []
    title = f"Power and cells of release {args.release}"
    lines += [title, "=" * len(title), ""]
    lines.append(
        f"Chancel-PYR's power at TT on the ``workload`` test, by level, class and unit, with the top's cells by "
        f"origin and its repeater trees by net class. The figures come from {args.run.strip()}")
    lines.append("")
    lines.append(
        "This record is generated by ``scripts/power_record.py`` through ``make power-record``, and must not be "
        "edited by hand. Its inputs are listed at the end.")
    lines.append("")

    lines += ["Power by level", "--------------", ""]
    lines.append(
        f"Sign-off counts each tile instance as a macro with the tile's own sign-off power ({tile_mw:.3f} mW), "
        f"and each bank with its Liberty power plus {bank_added:.2f} mW that the limits add. The banks' "
        f"stand-in below is therefore {len(banks)} x (Liberty power + {bank_added:.2f} mW), an estimate. The "
        "design's own power is the top's sign-off power less the banks' stand-in, which is the tiles and the "
        "top's own cells together.")
    lines.append("")
    design_own = top_total - banks_mw
    table(lines, ["part", "instances", "power (mW)", "share"], [
        ["tiles", count(len(tiles)), mw(tiles_mw), f"{100 * tiles_mw / top_total:.1f}%"],
        ["top's own cells", count(sum(1 for name in own_power if name in units)), mw(own_mw),
         f"{100 * own_mw / top_total:.1f}%"],
        ["**design's own power**", "", mw(design_own), f"{100 * design_own / top_total:.1f}%"],
        ["banks' stand-in (*estimate*)", count(len(banks)), mw(banks_mw), f"{100 * banks_mw / top_total:.1f}%"],
        ["**total, sign-off**", "", mw(top_total), "100.0%"],
    ], [40, 12, 14, 10])
    lines.append(
        f"Of the banks' stand-in, {mw(bank_liberty)} mW is their Liberty power on the run's activity and "
        f"{mw(len(banks) * bank_added)} mW the fixed addition. Instance counts leave out the physical cells "
        "(fillers, decaps, taps and row ends), which draw no power in the table.")
    lines.append("")

    lines += ["Power by class", "--------------", ""]
    lines.append(
        "Each cell of the top falls in exactly one row, in the order of the rows: clock tree by name "
        "(``clkbuf*``, ``clk_macro_buffer*``, ``tile_clock_delay*``), then clock gates (``ICG*``), flops (``DFF*``, ``SDF*``), hold "
        "buffers by name (``hold*``), the rest of the netlist that the floorplan read in, and the cells that "
        "layout added, by the stage whose DEF first holds the name and the kind its name gives. Layout's rows "
        "hold rebuilt logic (``remap*``) as well as buffers and inverters.")
    lines.append("")
    class_table(lines, top_rows, top_sum)
    lines.append(
        f"Sign-off's own groups for the top's cells are {mw(top_figures['clock_power_mw'])} mW clock, "
        f"{mw(top_figures['sequential_power_mw'])} mW sequential and "
        f"{mw(top_figures['combinational_power_mw'])} mW combinational. The clock tree and clock gates rows "
        f"come to {mw(clock_rows)} mW and the flops to {mw(flop_rows)} mW.")
    lines.append("")
    lines.append("Leakage by threshold voltage, by the suffix of the cell name:")
    lines.append("")
    body = [[f"``_{vt}``", count(cells), mw(leak)] for vt, (cells, leak) in leakage.items()]
    body.append(["banks (Liberty)", count(len(banks)), mw(bank_leakage)])
    body.append(["**total, sign-off**", "", mw(top_figures["leakage_power_mw"])])
    table(lines, ["threshold voltage", "cells", "leakage (mW)"], body, [30, 12, 14])
    lines.append(f"The tile ({tile_mw:.3f} mW, each of the {len(tiles)} instances) by the same classes:")
    lines.append("")
    class_table(lines, tile_rows, tile_sum)

    lines += ["Top's own power by unit", "-----------------------", ""]
    lines.append(
        "Named cells take the unit of their module path in the RTL. The tile-side registers are "
        "``u_port.u_tile_side``, ``t_valid`` and ``t_fresh``, the request queue is ``u_port.u_queue``, the return "
        "queue ``u_port.u_return``, ``ret_valid`` and ``u_port.u_return_queue``, and the bank interface is the "
        "group's ``g_bank``, ``served_read``, ``served_port``, ``u_out_return`` and ``out_ret_valid``. The stall "
        "decision, the stall copies with their gates (``u_stall_gate``) and the broadcast root form one unit.")
    lines.append("")
    lines.append(
        "A cell without a module (``_NNNN_``, the inserted repeaters, ``clockgate$_N``) follows its output nets "
        "forward through other such cells to the first named cell, tile pin, bank pin or port and takes that "
        "unit. Clock tree buffers are passed through, so an inferred clock gate takes the unit of the flops it "
        "clocks. Where several are reached at the same depth, the unit reached most often wins. A tile pin "
        "takes the unit that drives it (``bc_*`` and ``stall`` the stall and broadcast, ``rsp_*`` the return "
        "queues), a bank pin the bank interface, and a port the unit of its interface. "
        f"The rule left {count(unattributed)} of {count(len(unnamed))} such cells unattributed.")
    lines.append("")
    body = []
    for unit, row in unit_rows.items():
        if not row[0]:
            continue
        body.append([unit or "unattributed", count(row[0]), count(row[1]), count(row[2]), mw(row[3]), mw(row[4]),
                     mw(row[5]), mw(row[6]), f"{100 * row[6] / own_mw:.1f}%"])
    body.append(["physical cells", "", "", "", "", "", "", mw(physical_power), ""])
    body.append(["**total**", count(sum(row[0] for row in unit_rows.values())),
                 count(sum(row[1] for row in unit_rows.values())), count(sum(row[2] for row in unit_rows.values())),
                 mw(sum(row[3] for row in unit_rows.values())), mw(sum(row[4] for row in unit_rows.values())),
                 mw(sum(row[5] for row in unit_rows.values())), mw(unit_total), "100.0%"])
    table(lines, ["unit", "cells", "flops", "by connectivity", "internal (mW)", "switching (mW)", "leakage (mW)",
                  "total (mW)", "share"], body, [26, 9, 9, 11, 10, 10, 10, 10, 8])

    lines += ["Cells by origin", "---------------", ""]
    lines.append(
        "A cell's origin is the first stage whose DEF holds its name, and its kind comes from the name "
        "(``rebuffer*``, ``load_slew*``, ``max_length*`` and ``wire*``, ``input*`` and ``output*``, ``remap*``, ``hold*``). "
        "The floorplan's DEF holds the synthesized netlist. Each column counts the cells of that stage's DEF, "
        "and the last rows count the cells that the stage removed and those whose cell changed, the scan swap "
        "and sizing included.")
    lines.append("")
    for level, stages, first in ((TOP, top_stages, top_first), (TILE, tile_stages, tile_first)):
        lines.append(f"``{level}``:")
        lines.append("")
        logic, removed_by = stage_table(lines, stages, first)
        sentences = []
        for stage in STAGES[1:]:
            if removed_by[stage]:
                parts = [f"{count(number)} of {shown(label)}" for label, number in removed_by[stage].most_common(3)]
                listed = parts[0] if len(parts) == 1 else ", ".join(parts[:-1]) + " and " + parts[-1]
                sentences.append(f"The {stage} stage removed {listed}.")
        if sentences:
            lines.append(" ".join(sentences))
            lines.append("")
        logged = [line for stage in ("gplace", "place", "clock", "route", "eco", "ports")
                  for line in inserted_lines[level][stage]]
        if logged:
            lines.append("The stage logs report these insertions. They do not add up to the columns above, which "
                         "count only the cells that outlived each stage.")
            lines.append("")
            lines.append("::")
            lines.append("")
            for stage in ("gplace", "place", "clock", "route", "eco", "ports"):
                for line in inserted_lines[level][stage]:
                    lines.append(f"   {stage}: {line}")
            lines.append("")

    lines += ["Repeater trees by net class", "---------------------------", ""]
    total_repeaters = sum(row["repeaters"] for row in classes.values())
    lines.append(
        "A repeater tree starts at a net driven by a cell, macro pin or port that is not a buffer or inverter, "
        "and holds every buffer and inverter reached through chains of them, the clock tree and the nets of "
        "clock gates left out. Its wire is the routed length of all its nets in the final DEF. A tree's class "
        "joins the unit of its root driver and the unit that most of its sinks belong to. A driver without a "
        "module takes the unit of its nearest named sources (tile and bank pins count as tiles and banks). "
        "Scan inputs (``SI``, a tile's ``scan_in``) and scan enables count as sinks only in a tree that has no "
        "other sinks, and such a tree is a scan chain or the scan_en tree. "
        f"{count(len(trees))} trees hold {count(total_repeaters)} repeaters, of which "
        f"{count(sum(row['hold'] for row in classes.values()))} hold buffers, and {count(len(stray))} "
        "buffers or inverters outside the clock tree lie in no tree.")
    lines.append("")
    ranked = sorted(classes.items(), key=lambda item: -item[1]["repeaters"])
    # the scan classes are always shown
    leading = [item for index, item in enumerate(ranked) if index < 14 or item[0] in TEST_UNITS]
    rest = [item for item in ranked if item not in leading]
    body = []

    def class_row(label, row):
        wire = sum(row["wire"].values())
        shares = [f"{100 * row['wire'][layer] / wire:.0f}" if wire else "" for layer in LAYERS]
        spacing = f"{wire / row['repeaters']:.1f}" if row["repeaters"] else ""
        return [label, count(row["trees"]), count(row["repeaters"]), count(row["hold"]), f"{wire / 1000:,.2f}",
                spacing] + shares

    for label, row in leading:
        body.append(class_row(label, row))
    if rest:
        merged = {"trees": 0, "repeaters": 0, "hold": 0, "wire": collections.Counter()}
        for _, row in rest:
            merged["trees"] += row["trees"]
            merged["repeaters"] += row["repeaters"]
            merged["hold"] += row["hold"]
            merged["wire"].update(row["wire"])
        body.append(class_row(f"{len(rest)} other classes", merged))
    everything = {"trees": len(trees), "repeaters": total_repeaters,
                  "hold": sum(row["hold"] for row in classes.values()), "wire": collections.Counter()}
    for row in classes.values():
        everything["wire"].update(row["wire"])
    body.append(class_row("**all trees**", everything))
    table(lines, ["class", "trees", "repeaters", "hold", "wire (mm)", "um per repeater"] +
          [f"{layer} %" for layer in LAYERS], body, [30, 7, 8, 7, 8, 8] + [5] * len(LAYERS))
    tree_wire = sum(everything["wire"].values())
    design_wire = sum(all_wire.values())
    lines.append(
        f"The trees carry {tree_wire / 1000:,.1f} mm of the {design_wire / 1000:,.1f} mm of signal wire in the "
        f"final DEF. Sign-off measured {top_figures.get('wire_length_um', float('nan')) / 1000:,.1f} mm.")
    lines.append("")
    lines.append("The buses with the most repeaters, by the root driver's name or else its sinks' names:")
    lines.append("")
    body = []
    for bus, row in sorted(buses.items(), key=lambda item: -item[1]["repeaters"])[:10]:
        name = bus if bus.startswith("unnamed logic") else f"``{bus}``"
        body.append([name, row["label"].most_common(1)[0][0], count(row["trees"]), count(row["repeaters"]),
                     f"{row['wire'] / 1000:,.2f}"])
    table(lines, ["bus", "class", "trees", "repeaters", "wire (mm)"], body, [44, 30, 8, 9, 9])

    lines += ["Largest consumers", "-----------------", ""]
    parts = sorted([("the banks' stand-in", banks_mw), ("the tiles", tiles_mw), ("the top's own cells", own_mw)],
                   key=lambda item: -item[1])
    lines.append(
        f"Of the {mw(top_total)} mW, {parts[0][0]} take {mw(parts[0][1])} mW, {parts[1][0]} "
        f"{mw(parts[1][1])} mW and {parts[2][0]} {mw(parts[2][1])} mW. The three largest units of the top's "
        "own power are:")
    lines.append("")
    top_units = sorted(((unit, row) for unit, row in unit_rows.items() if unit), key=lambda item: -item[1][6])[:3]
    unit_classes = collections.defaultdict(collections.Counter)
    unit_class_cells = collections.defaultdict(collections.Counter)
    for name, unit in units.items():
        master = own_power[name][0]
        key = power_class(name, master, top_origin(name, master))
        unit_classes[unit][key] += own_power[name][4]
        unit_class_cells[unit][key] += 1
    for unit, row in top_units:
        first, second = (unit_classes[unit].most_common(2) + [(None, 0.0)])[:2]
        text = (f"- The {unit}, {mw(row[6])} mW ({100 * row[6] / own_mw:.0f}% of the top's own) in "
                f"{count(row[0])} cells, of which {mw(row[3])} mW internal and {mw(row[4])} mW switching power.")
        if second[0]:
            text += (f" The largest classes in it are {shown(first[0])} with {mw(first[1])} mW in "
                     f"{count(unit_class_cells[unit][first[0]])} cells and {shown(second[0])} with "
                     f"{mw(second[1])} mW in {count(unit_class_cells[unit][second[0]])} cells.")
        lines.append(text)
    lines.append("")

    lines += ["Flops on every clock edge", "-------------------------", ""]
    lines.append(
        "A flop whose clock pin toggles on at least 95% of the core clock's edges in the workload has no "
        "clock gate in front of it, or one that is nearly always on. Its clock pin costs power whether its "
        "data changes or not. The groups below are read from sign-off's activity, with the flop's power and "
        "the share of edges at which its data input changes.")
    lines.append("")
    for level, power, toggles in ((TILE, tile_power, tile_toggles), (TOP, own_power, top_toggles)):
        groups, total = full_rate_flops(power, toggles)
        flops = sum(1 for row in power.values() if FLOP_CELL.match(row[0]))
        lines.append(
            f"``{level}``: {count(total[0])} of {count(flops)} flops, {mw(total[1])} mW; the ten groups "
            "with the most power:")
        lines.append("")
        body = []
        for group, row in sorted(groups.items(), key=lambda item: -item[1][1])[:10]:
            body.append([f"``{group}``", count(row[0]), mw(row[1]), f"{100 * row[2] / row[0]:.1f}"])
        table(lines, ["register group", "flops", "power (mW)", "data changes (% of edges)"], body, [50, 8, 10, 12])

    lines += ["Checks", "------", ""]
    lines.append(
        f"The class rows of the top add up to {mw(top_sum[4])} mW against {mw(own_report)} mW of sign-off's "
        f"clock, sequential and combinational groups, the tile's to {mw(tile_sum[4])} mW against "
        f"{mw(tile_mw)} mW, the units to {mw(unit_total)} mW, and the leakage rows with the banks to "
        f"{mw(leakage_sum)} mW against {mw(top_figures['leakage_power_mw'])} mW. The script stops when any of "
        f"these differ by more than {ROUNDING_MW} mW, when an input is missing or a line cannot be read, and "
        "when the final DEF and the power table do not hold the same instances.")
    lines.append("")
    lines.append(
        "Read: both levels' per-instance power tables, activity and ``report.json``, the COMPONENTS of every stage's DEF, "
        "the top's final DEF with its nets and routing, the kit's and the tile's LEF for pin directions, and "
        "the insertion lines of the stage logs. The cell counts of the place, clock and finish "
        "summaries equal those of the DEFs, macros and fillers left out. Not read: the SPEF, the Liberty views "
        "and the tile's nets, so the tile has no unit or net class tables. The banks' stand-in is an "
        "estimate, and every other row is summed from sign-off's table. Sign-off notes on the top's power:")
    lines.append("")
    for note in top_notes:
        lines.append(f"- {note}")
    lines.append("")

    lines += ["Inputs", "------", ""]
    lines.append(f"Paths are relative to the layout folder (``POWER_BUILD``) and sign-off's folder "
                 f"(``POWER_SIGNOFF``) of the run.")
    lines.append("")
    body = []
    files = [("signoff", args.signoff, f"{level}/{name}") for level in (TOP, TILE)
             for name in ("power/instances.tsv", "report.json", "activity/activity.tcl")]
    files += [("layout", args.build, f"{level}/final/{level}.def") for level in (TOP, TILE)]
    for kind, folder, name in files:
        body.append([f"``{name}``", kind, f"``{sha256(folder / name)[:16]}``"])
    body.append(["``<level>/{" + ",".join(STAGES[:-1]) + "}.def``", "layout", "components only"])
    body.append(["``<level>/logs/{gplace,place,clock,route,eco}.log``", "layout", "insertion lines"])
    table(lines, ["file", "folder", "sha256 (first 16)"], body, [50, 10, 20])

    args.output.write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        print(f"power_record: {error}", file=sys.stderr)
        sys.exit(1)
