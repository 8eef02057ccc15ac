#!/usr/bin/env python3
"""Picture of one or more abstracts side by side: obstructions below M8, M8 and M9 supply pins, outline."""

import argparse
import pathlib
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent / "checks"))
from lef_notch import read_shapes  # noqa: E402

GROUPS = [
    ("obstructions M1 to M7", 1, 0xd8d8d8, 0xa0a0a0, 0),
    ("M8 supply pins", 8, 0x3070d0, 0x3070d0, 5),
    ("M9 supply pins", 9, 0xd04040, 0xd04040, 9),
    ("OVERLAP outline", 20, 0x000000, 0x000000, 1),
]


def group(kind, layer):
    if layer == "OVERLAP":
        return 20
    if layer in ("M8", "M9") and kind.startswith("pin"):
        return int(layer[1])
    if kind == "obstruction" and layer in {f"M{index}" for index in range(1, 8)}:
        return 1
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--size", type=int, default=1000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("abstracts")
    layers = {number: layout.layer(number, 0) for _, number, _, _, _ in GROUPS}
    offset = 0.0
    for path in args.lefs:
        shapes = read_shapes(path)
        width = max(x for _, _, points in shapes for x, _ in points)
        for kind, layer, points in shapes:
            number = group(kind, layer)
            if number is None:
                continue
            top.shapes(layers[number]).insert(db.DPolygon([db.DPoint(x + offset, y) for x, y in points]))
        offset += width * 1.1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    for name, number, fill, frame, pattern in GROUPS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.name = name
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 3 if number == 20 else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = int(args.size * 1.0 / (1.1 * len(args.lefs))) + 20
    view.save_image(args.out, args.size, height)


if __name__ == "__main__":
    main()
