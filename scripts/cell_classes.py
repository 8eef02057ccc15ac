#!/usr/bin/env python3
"""Cells of the top by class and its repeater trees by net class, from the DEFs of one layout stage.

The classes are those of the power record, so a trial judged at a stage (route, after the repair on
global routes and detailed routing) compares row by row with a release's record. Wire lengths are
left out, since a stage before the finish may hold no routing.
"""

import argparse
import collections
import json
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import power_record as record  # noqa: E402

STAGES = record.STAGES


def stage_path(build, level, stage):
    if stage == "final":
        return build / level / "final" / f"{level}.def"
    return build / level / f"{stage}.def"


def classes(build, stage, lefs):
    level = record.TOP
    upto = STAGES[: STAGES.index(stage) + 1]
    stages = {name: record.read_components(stage_path(build, level, name)) for name in upto}
    first = {}
    for name in upto:
        for cell in stages[name]:
            first.setdefault(cell, name)
    cells = stages[stage]

    by_class = collections.Counter()
    by_origin = collections.Counter()
    for name, master in cells.items():
        origin = record.origin_label(name, master, first[name])
        if origin in ("physical cells", "macros"):
            continue
        by_class[record.power_class(name, master, origin)] += 1
        by_origin[record.shown(origin)] += 1

    outputs = record.netlist.read_lef_directions([str(path) for path in lefs])
    ports, nets = record.read_layout(stage_path(build, level, stage))
    design = record.Design(cells, ports, nets, outputs)
    units, unnamed = record.attribute_units(design)
    trees, stray = record.repeater_trees(design, units, unnamed)
    by_tree = collections.defaultdict(lambda: [0, 0, 0])
    for tree in trees:
        row = by_tree[tree["label"]]
        row[0] += 1
        row[1] += tree["repeaters"]
        row[2] += tree["hold"]
    return {
        "stage": stage,
        "cells": sum(by_class.values()),
        "classes": dict(by_class.most_common()),
        "origins": dict(by_origin.most_common()),
        "trees": {label: {"trees": row[0], "repeaters": row[1], "hold": row[2]}
                  for label, row in sorted(by_tree.items(), key=lambda item: -item[1][1])},
        "stray_repeaters": len(stray),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=pathlib.Path, help="build folder with the top's stages")
    parser.add_argument("--stage", default="route", choices=STAGES[2:])
    parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
    parser.add_argument("--json", type=pathlib.Path, help="also write the figures here")
    args = parser.parse_args()
    try:
        result = classes(args.build, args.stage, args.lef)
    except record.InputError as error:
        print(f"cell_classes: {error}", file=sys.stderr)
        return 1
    print(f"{result['cells']} cells at {result['stage']}, macros and physical cells left out")
    for title, key in (("class", "classes"), ("origin", "origins")):
        print(f"\n{title:40s} cells")
        for label, number in result[key].items():
            print(f"{label:40s} {number:6d}")
    print(f"\n{'repeater tree class':44s} trees repeaters  hold")
    for label, row in result["trees"].items():
        print(f"{label:44s} {row['trees']:5d} {row['repeaters']:9d} {row['hold']:5d}")
    if args.json:
        args.json.write_text(json.dumps(result, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
