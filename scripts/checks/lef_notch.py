#!/usr/bin/env python3
"""The top's abstract must leave the notch to the chip: no shape of any layer below M8 in it."""

import argparse
import re
import sys
from collections import Counter


def fail(message):
    print(f"LEF-NOTCH FAIL {message}")
    sys.exit(1)


def read_stack(tech_lef):
    layers = re.findall(r"^LAYER (\S+)\s*$", open(tech_lef).read(), re.M)
    if "M8" not in layers:
        fail(f"{tech_lef} has no layer M8")
    return layers


def read_notch(def_file):
    """The die's north-east corner, blocked by the floorplan on each notch layer."""
    units = None
    die = None
    blocked = {}
    in_blockages = False
    with open(def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "LAYER"] and "RECT" in words:
                x0, y0, x1, y1 = [int(value) for value in re.findall(r"-?\d+", line.split("RECT")[1])]
                if die and (x1, y1) == die[2:]:
                    blocked[words[2]] = tuple(value / units for value in (x0, y0, x1, y1))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {def_file}")
    if not blocked:
        fail(f"no blockage in {def_file} reaches the die's north-east corner, so no notch")
    notch = (min(box[0] for box in blocked.values()), min(box[1] for box in blocked.values()),
             die[2] / units, die[3] / units)
    return notch, blocked


def read_shapes(lef_file):
    """(kind, layer, points) of every RECT and POLYGON of the macro."""
    shapes = []
    kind = None
    layer = None
    statement = ""
    for line in open(lef_file):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "PIN":
            kind = f"pin {words[1]}"
        elif words[0] == "OBS":
            kind = "obstruction"
        elif words[0] == "LAYER" and kind:
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") or statement:
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            values = [float(value) for value in re.findall(r"-?\d+\.?\d*", statement)]
            if statement.split()[0] == "RECT":
                x0, y0, x1, y1 = values[:4]
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            else:
                points = list(zip(values[0::2], values[1::2]))
            shapes.append((kind, layer, points))
            statement = ""
        elif words[0] == "END" and (words[1:] == [kind.split()[-1]] if kind else False):
            kind = None
        elif words == ["END"] and kind == "obstruction":
            kind = None
    return shapes


def area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def clip(points, box):
    """The part of a polygon inside a box."""
    x0, y0, x1, y1 = box
    edges = [
        (lambda p: p[0] >= x0, lambda p, q: (x0, p[1] + (q[1] - p[1]) * (x0 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[0] <= x1, lambda p, q: (x1, p[1] + (q[1] - p[1]) * (x1 - p[0]) / (q[0] - p[0]))),
        (lambda p: p[1] >= y0, lambda p, q: (p[0] + (q[0] - p[0]) * (y0 - p[1]) / (q[1] - p[1]), y0)),
        (lambda p: p[1] <= y1, lambda p, q: (p[0] + (q[0] - p[0]) * (y1 - p[1]) / (q[1] - p[1]), y1)),
    ]
    for inside, cross in edges:
        result = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point):
                if not inside(previous):
                    result.append(cross(previous, point))
                result.append(point)
            elif inside(previous):
                result.append(cross(previous, point))
        points = result
        if not points:
            break
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the top's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--tech", required=True, help="the kit's technology LEF, for the layer order")
    parser.add_argument("--counts", action="store_true", help="print shapes in and out of the notch")
    args = parser.parse_args()

    for path in (args.lef, args.def_file, args.tech):
        try:
            open(path).close()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")

    stack = read_stack(args.tech)
    below = set(stack[:stack.index("M8")]) | {"OVERLAP"}
    notch, blocked = read_notch(args.def_file)
    print("lef-notch: notch from %.3f %.3f to %.3f %.3f um" % notch)
    for layer, box in sorted(blocked.items()):
        if box[:2] != notch[:2]:
            print("lef-notch: %s blocked from %.3f %.3f um" % (layer, box[0], box[1]))

    shapes = read_shapes(args.lef)
    if not shapes:
        fail(f"no shapes in {args.lef}")
    counts = Counter()
    faults = []
    outline = 0
    for kind, layer, points in shapes:
        box = blocked.get(layer, notch)
        inside = area(clip(points, box)) > 1e-9
        group = "pin" if kind.startswith("pin") else "obstruction"
        counts[(layer, group, "in" if inside else "out")] += 1
        if layer == "OVERLAP":
            outline += 1
        if inside and layer in below:
            faults.append((kind, layer, points))

    if args.counts:
        print("lef-notch: layer kind in_notch outside")
        for layer, group in sorted({key[:2] for key in counts}, key=lambda key: (
                stack.index(key[0]) if key[0] in stack else len(stack), key[1])):
            print(f"lef-notch: {layer} {group} {counts[(layer, group, 'in')]} {counts[(layer, group, 'out')]}")
    for kind, layer, points in faults[:10]:
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        print("lef-notch: %s on %s from %.3f %.3f to %.3f %.3f" % (kind, layer, min(xs), min(ys), max(xs), max(ys)))

    layers = sorted({layer for _, layer, _ in faults}, key=lambda name: stack.index(name) if name in stack else -1)
    if faults:
        fail(f"{len(faults)} shapes in the notch below M8, on {' '.join(layers)}")
    if outline == 0:
        fail("no outline on the OVERLAP layer")
    above = sum(count for (layer, _, where), count in counts.items() if where == "in")
    print(f"LEF-NOTCH PASS no shape below M8 in the notch, {above} shapes of M8 and above cross it, "
          f"outline on OVERLAP")


if __name__ == "__main__":
    main()
