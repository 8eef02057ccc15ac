#!/usr/bin/env python3
"""Measure the outline, macros, pins and scan chains of the signed-off layouts."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROW_HEIGHT = 270
KIT_LEFS = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + ["lef/fakeram_256x128.lef"]


class Layout:
    def __init__(self):
        self.units = 1000
        self.die = None
        self.rows = []
        self.macros = {}
        self.pins = {}
        self.blockages = []


def read_def(path, masters):
    layout = Layout()
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [tuple(map(int, match)) for match in POINT.findall(line)]
                    layout.die = (*points[0], *points[1])
                elif words[0] == "ROW":
                    x, y, count_x, step_x = (int(words[index]) for index in (3, 4, 7, 11))
                    layout.rows.append((x, y, x + count_x * step_x, y + ROW_HEIGHT * layout.units // 1000))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if section == "COMPONENTS" and words[0] == "-" and words[2] in masters:
                x, y = map(int, POINT.search(line).groups())
                layout.macros[words[1].replace("\\", "")] = (words[2], x, y, words[words.index(")") + 1])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "net": words[4], "direction": None, "use": None, "shapes": [], "at": None}
                    layout.pins[words[1]] = pin
                if "DIRECTION" in words:
                    pin["direction"] = words[words.index("DIRECTION") + 1]
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]
                if "LAYER" in words:
                    points = [tuple(map(int, match)) for match in POINT.findall(line)]
                    pin["shapes"].append((words[words.index("LAYER") + 1], *points[0], *points[1]))
                if "PLACED" in words or "FIXED" in words:
                    pin["at"] = tuple(map(int, POINT.search(line).groups()))
                    orient = words[-2]
                    if orient != "N":
                        raise ValueError(f"pin {pin['name']} is turned {orient}")
            elif section == "BLOCKAGES" and "LAYER" in words:
                points = [tuple(map(int, match)) for match in POINT.findall(line)]
                layout.blockages.append((words[words.index("LAYER") + 1], *points[0], *points[1]))
    return layout


def read_lef_size(path, macro):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words and words[0] == "SIZE":
                return float(words[1]), float(words[3])
    raise ValueError(f"no size of {macro} in {path}")


def um(value, units):
    return value / units


def pin_boxes(pin):
    x, y = pin["at"]
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def pin_edge(box, die, notch, units):
    _, x0, y0, x1, y1 = box
    left, bottom, right, top = die
    near = units // 2
    if y0 <= bottom + near:
        return "south", (x0 + x1) / 2
    if x0 <= left + near:
        return "west", (y0 + y1) / 2
    if y1 >= top - near:
        return "north", (x0 + x1) / 2
    if x1 >= right - near:
        return "east", (y0 + y1) / 2
    if notch:
        notch_x, notch_y = notch
        if abs(y1 - notch_y) <= near and x0 >= notch_x - near:
            return "notch south", (x0 + x1) / 2
        if abs(x1 - notch_x) <= near and y0 >= notch_y - near:
            return "notch west", (y0 + y1) / 2
    return "inside", (x0 + x1) / 2


def report_pins(layout, notch, out):
    units = layout.units
    groups = {}
    for pin in layout.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        box = pin_boxes(pin)[0]
        edge, along = pin_edge(box, layout.die, notch, units)
        key = (edge, box[0], bus_name(pin["name"]), pin["direction"])
        groups.setdefault(key, []).append(along)
    out.append(f"{'edge':<12} {'layer':<5} {'dir':<6} {'pins':>5} {'from um':>9} {'to um':>9}  port")
    for (edge, layer, name, direction), places in sorted(groups.items(), key=lambda item: (item[0][0], min(item[1]))):
        out.append(f"{edge:<12} {layer:<5} {direction.lower():<6} {len(places):>5} "
                   f"{um(min(places), units):>9.3f} {um(max(places), units):>9.3f}  {name}")


def report_supplies(layout, out):
    units = layout.units
    for pin in layout.pins.values():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(pin)
        layers = sorted({box[0] for box in boxes})
        widths = sorted({box[3] - box[1] for box in boxes})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        pitches = sorted({b - a for a, b in zip(centres, centres[1:])})
        spans = sorted({(box[2], box[4]) for box in boxes})
        out.append(f"{pin['name']}: {len(boxes)} shapes on {' '.join(layers)}, "
                   f"width {um(widths[0], units):.3f} um, pitch {'/'.join(f'{um(p, units):.3f}' for p in pitches)} um, "
                   f"centres x {um(centres[0], units):.3f} to {um(centres[-1], units):.3f} um, "
                   f"y {um(spans[0][0], units):.3f} to {um(spans[-1][1], units):.3f} um")


def macro_box(layout, name, sizes):
    master, x, y, _ = layout.macros[name]
    width, height = sizes[master]
    return x, y, x + round(width * layout.units), y + round(height * layout.units)


def gaps(boxes, axis):
    ordered = sorted(boxes, key=lambda box: box[axis])
    return [second[axis] - first[axis + 2] for first, second in zip(ordered, ordered[1:])]


def report_tile(layout, out):
    units = layout.units
    left, bottom, right, top = layout.die
    out.append(f"die {um(right - left, units):.3f} x {um(top - bottom, units):.3f} um, "
               f"{um(right - left, units) * um(top - bottom, units):.2f} um2")
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y1 = max(row[3] for row in layout.rows)
    out.append(f"rows from ({um(x0, units):.3f}, {um(y0, units):.3f}) to ({um(x1, units):.3f}, {um(y1, units):.3f}) um")
    report_supplies(layout, out)
    report_pins(layout, None, out)


def report_top(layout, sizes, out):
    units = layout.units
    left, bottom, right, top = layout.die
    out.append(f"die {um(right - left, units):.3f} x {um(top - bottom, units):.3f} um, "
               f"{um(right - left, units) * um(top - bottom, units):.2f} um2")

    notch_boxes = [box for box in layout.blockages if box[0] not in ("M1", "M2")]
    notch_layers = sorted({box[0] for box in layout.blockages})
    _, notch_x, notch_y, notch_x1, notch_y1 = notch_boxes[0]
    out.append(f"notch ({um(notch_x, units):.3f}, {um(notch_y, units):.3f}) to ({um(notch_x1, units):.3f}, "
               f"{um(notch_y1, units):.3f}) um, closed on {' '.join(notch_layers)}, "
               f"{um(notch_x1 - notch_x, units) * um(notch_y1 - notch_y, units):.2f} um2")

    tiles = {name: macro_box(layout, name, sizes) for name, item in layout.macros.items() if item[0] == "pyr_tile"}
    banks = {name: macro_box(layout, name, sizes) for name, item in layout.macros.items() if item[0] != "pyr_tile"}
    for name in sorted(tiles, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        x0, y0, x1, y1 = tiles[name]
        out.append(f"{name:<16} ({um(x0, units):.3f}, {um(y0, units):.3f}) to ({um(x1, units):.3f}, {um(y1, units):.3f}) "
                   f"{layout.macros[name][3]}")

    legs = {"north-west": [box for box in tiles.values() if box[1] >= notch_y],
            "south-east": [box for box in tiles.values() if box[0] >= notch_x]}
    for leg, boxes in legs.items():
        x0 = min(box[0] for box in boxes)
        y0 = min(box[1] for box in boxes)
        x1 = max(box[2] for box in boxes)
        y1 = max(box[3] for box in boxes)
        rows = {}
        for box in boxes:
            rows.setdefault(box[1], []).append(box)
        along = sorted({gap for row in rows.values() for gap in gaps(row, 0)})
        across = sorted(set(gaps([row[0] for row in rows.values()], 1)))
        out.append(f"{leg} leg ({um(x0, units):.3f}, {um(y0, units):.3f}) to ({um(x1, units):.3f}, {um(y1, units):.3f}), "
                   f"{um(x1 - x0, units):.3f} x {um(y1 - y0, units):.3f} um; channels between tiles of a row "
                   f"{', '.join(f'{um(g, units):.3f}' for g in along)} um, between the rows "
                   f"{', '.join(f'{um(g, units):.3f}' for g in across)} um")
    core_x0 = min(row[0] for row in layout.rows)
    core_y0 = min(row[1] for row in layout.rows)
    west_x = min(box[0] for box in tiles.values())
    south_y = min(box[1] for box in tiles.values())
    out.append(f"rows start at ({um(core_x0, units):.3f}, {um(core_y0, units):.3f}) um; tiles stand "
               f"{um(west_x - core_x0, units):.3f} um in from the rows' west end and "
               f"{um(south_y - core_y0, units):.3f} um in from their south end")
    out.append(f"notch edge to the legs: {um(notch_x - max(b[2] for b in legs['north-west']), units):.3f} um (west leg), "
               f"{um(notch_y - max(b[3] for b in legs['south-east']), units):.3f} um (south-east leg)")

    x0 = min(box[0] for box in banks.values())
    y0 = min(box[1] for box in banks.values())
    x1 = max(box[2] for box in banks.values())
    y1 = max(box[3] for box in banks.values())
    rows = {}
    for box in banks.values():
        rows.setdefault(box[1], []).append(box)
    inside = sorted({gap for row in rows.values() for gap in gaps(row, 0)})
    between = sorted(set(gaps([row[0] for row in rows.values()], 1)))
    width, height = sizes["fakeram_256x128"]
    out.append(f"banks {width:.3f} x {height:.3f} um; block ({um(x0, units):.3f}, {um(y0, units):.3f}) to "
               f"({um(x1, units):.3f}, {um(y1, units):.3f}), {um(x1 - x0, units):.3f} x {um(y1 - y0, units):.3f} um; "
               f"gaps along a row {', '.join(f'{um(g, units):.3f}' for g in inside)} um, between the rows "
               f"{', '.join(f'{um(g, units):.3f}' for g in between)} um")
    for name in sorted(banks, key=lambda name: (-banks[name][1], banks[name][0])):
        bx0, by0, _, _ = banks[name]
        out.append(f"{name:<40} ({um(bx0, units):.3f}, {um(by0, units):.3f}) {layout.macros[name][3]}")

    report_supplies(layout, out)
    report_pins(layout, (notch_x, notch_y), out)


def report_chains(top_netlist, tile_netlist, platform, out):
    outputs = netlist.read_lef_directions([str(platform / lef) for lef in KIT_LEFS])
    tile = scan_chains.load_level(netlist.read_modules(tile_netlist), "pyr_tile", outputs, {})
    top = scan_chains.load_level(netlist.read_modules(top_netlist), "chancel_pyr", outputs, {"pyr_tile": tile})
    for name, level in (("pyr_tile", tile), ("chancel_pyr", top)):
        out.append(f"{name}: {len(level.chains)} chains, {level.total_flops} scan flops")
        out.append(f"{'chain':>5} {'flops':>6} {'own':>6} {'inverts':>7}")
        for chain in level.chains:
            own = chain.flops - sum(tile.chains[int(member.rsplit('chain', 1)[1])].flops
                                    for member in chain.members if "/chain" in member)
            out.append(f"{chain.index:>5} {chain.flops:>6} {own:>6} {chain.inversions % 2:>7}"
                       + (f"  {chain.fault}" if chain.fault else ""))


def clock_tree_paths(path, pin, slew):
    text = pathlib.Path(path).read_text()
    start = text.index(f'pin("{pin}")')
    block = text[start:text.index("pin(", start + 5)]
    index = [float(value) for value in re.search(r'index_1\("([^"]+)"\)', text).group(1).split(",")].index(slew)
    paths = {}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        group = block[block.index(kind):]
        rise, fall = re.findall(r'values\("([^"]+)"\)', group)[:2]
        paths[kind[:3]] = (float(rise.split(",")[index]), float(fall.split(",")[index]))
    return paths


def report_insertion(final, slew, out):
    out.append(f"{'clock':<9} {'corner':<6} {'min rise':>9} {'min fall':>9} {'max rise':>9} {'max fall':>9}")
    for pin in ("clk", "ring_clk"):
        for corner in ("ss", "tt", "ff"):
            paths = clock_tree_paths(final / f"chancel_pyr_{corner}.lib", pin, slew)
            out.append(f"{pin:<9} {corner.upper():<6} {paths['min'][0]:>9.1f} {paths['min'][1]:>9.1f} "
                       f"{paths['max'][0]:>9.1f} {paths['max'][1]:>9.1f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build", type=pathlib.Path)
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7", type=pathlib.Path)
    parser.add_argument("--slew", default=20.0, type=float, help="input transition at the clock pins, ps")
    parser.add_argument("--no-chains", action="store_true")
    args = parser.parse_args()

    def label(path):
        return str(pathlib.Path("build") / path.relative_to(args.build))

    tile_final = args.build / "pyr_tile" / "final"
    top_final = args.build / "chancel_pyr" / "final"
    sizes = {"pyr_tile": read_lef_size(tile_final / "pyr_tile.lef", "pyr_tile"),
             "fakeram_256x128": read_lef_size(args.platform / "lef" / "fakeram_256x128.lef", "fakeram_256x128")}

    out = [f"generated by scripts/measure_layout.py from the signed-off files in {label(args.build)}/<level>/final"]
    out.append("")
    out.append(f"pyr_tile, {label(tile_final / 'pyr_tile.def')}")
    report_tile(read_def(tile_final / "pyr_tile.def", ()), out)
    out.append("")
    out.append(f"chancel_pyr, {label(top_final / 'chancel_pyr.def')}")
    report_top(read_def(top_final / "chancel_pyr.def", set(sizes)), sizes, out)
    if not args.no_chains:
        out.append("")
        out.append(f"scan chains of {label(top_final / 'chancel_pyr.v')} and {label(tile_final / 'pyr_tile.v')}")
        report_chains(top_final / "chancel_pyr.v", tile_final / "pyr_tile.v", args.platform, out)
    out.append("")
    out.append(f"clock insertion in ps of {label(top_final)}/chancel_pyr_*.lib, at {args.slew:g} ps input transition")
    report_insertion(top_final, args.slew, out)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
