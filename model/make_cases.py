#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import case_files
import pyr_encoder as pe
import pyr_model as pm

GENERATOR = "make_cases.py"
ROWS, COLUMNS = pm.SUPERBLOCK_ROWS, pm.SUPERBLOCK_COLUMNS
DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


# configurations

def config(frames, gain=(), shift=(4, 4, 4, 4), weight=None):
    gain = list(gain) + [0x100] * (pm.MAX_FRAMES - len(gain))
    weight = weight or [[0x80] * pm.TABLE_ENTRIES] * pm.LEVELS
    return {"frames": frames, "gain": gain, "shift": list(shift), "weight": [list(t) for t in weight]}


def falling_table(top, step):
    return [max(0, top - step * i) for i in range(pm.TABLE_ENTRIES)]


def register_values(settings):
    values = {pm.FRAMES: settings["frames"] - 1}
    for f, gain in enumerate(settings["gain"]):
        values[pm.GAIN + f] = gain
    for k, shift in enumerate(settings["shift"]):
        values[pm.SHIFT + k] = shift
    for k, table in enumerate(settings["weight"]):
        for i, weight in enumerate(table):
            values[pm.WEIGHT + pm.TABLE_ENTRIES * k + i] = weight
    return values


def write_list(settings, previous=None):
    values = register_values(settings)
    old = register_values(previous) if previous else {}
    return [(address, data) for address, data in sorted(values.items()) if old.get(address) != data]


# images

def smooth_scene(rng, low, high, margin=4):
    y, x = np.mgrid[0:ROWS + 2 * margin, 0:COLUMNS + 2 * margin].astype(float)
    scene = rng.uniform(-1, 1) * x / COLUMNS + rng.uniform(-1, 1) * y / ROWS
    for _ in range(3):
        fy, fx = rng.uniform(0.01, 0.08, 2)
        scene = scene + 0.3 * np.sin(2 * np.pi * (fy * y + fx * x) + rng.uniform(0, 2 * np.pi))
    scene = (scene - scene.min()) / (scene.max() - scene.min())
    return low + (high - low) * scene


def exposure(rng, scene, gain, shift=(0, 0), noise=10.0, margin=4):
    dy, dx = shift
    view = scene[margin + dy:margin + dy + ROWS, margin + dx:margin + dx + COLUMNS]
    raw = view * 256.0 / max(gain, 1) + rng.normal(0.0, noise, view.shape)
    return np.clip(np.rint(raw), 0, pm.PIXEL_MAX).astype(np.int64)


def noise_image(rng):
    return rng.integers(0, pm.PIXEL_MAX + 1, (ROWS, COLUMNS))


def tile_view(image, tile):
    row, column = 32 * (tile // 4), 32 * (tile % 4)
    return image[row:row + 32, column:column + 32]


def moving_scenes(rng, gains, low=300, high=2400, noise=10.0):
    scene = smooth_scene(rng, low, high)
    images = []
    for f, gain in enumerate(gains):
        shift = (0, 0) if f == 0 else tuple(rng.integers(-2, 3, 2))
        images.append(exposure(rng, scene, gain, shift, noise))
    return images


# cases

class Part:
    def __init__(self, images, settings, order="first-block", options=None, edit=None,
                 full_list=False):
        self.images = images
        self.settings = settings
        self.order = order
        self.options = options
        self.edit = edit
        self.full_list = full_list


def build(name, parts, directory, resets=()):
    beats = []
    config_lists = {}
    previous = None
    for index, part in enumerate(parts):
        part_beats = pe.encode_superblock(part.images, part.order, part.options)
        if part.edit:
            part_beats = part.edit(part_beats)
        beats.extend(part_beats)
        writes = write_list(part.settings, None if part.full_list else previous)
        if writes:
            config_lists[index] = writes
        previous = part.settings

    superblocks = pm.run(beats, config_lists, resets)
    paths = case_files.case_paths(directory, name)
    case_files.write_hex(paths["in.hex"], beats, case_files.IN_DIGITS, GENERATOR)
    case_files.write_config(paths["cfg.hex"], config_lists, GENERATOR)
    case_files.write_hex(paths["out.hex"], pm.expected_output(superblocks), case_files.OUT_DIGITS,
                         GENERATOR)
    case_files.write_summary(paths["txt"], superblocks, GENERATOR)
    return superblocks, beats


def workload():
    rng = np.random.default_rng(101)
    gains = [[0x100, 0x0c0],
             [0x100, 0x0c0, 0x180, 0x140, 0x0e0, 0x100, 0x120, 0x0a0],
             [0x180, 0x100, 0x0c0]]
    shifts = [[3, 4, 5, 6], [2, 3, 5, 7], [5, 5, 6, 6]]
    parts = []
    for index in range(3):
        weight = [falling_table(255 - 16 * k - 8 * index, 12 + 4 * k) for k in range(pm.LEVELS)]
        settings = config(len(gains[index]), gains[index], shifts[index], weight)
        images = moving_scenes(rng, gains[index], noise=8.0 + 4 * index)
        parts.append(Part(images, settings))

    # tile 5 flat, every other tile plain noise
    special = noise_image(rng)
    tile_view(special, 5)[:] = 1234
    parts[1].images[3] = special
    return parts


def identity():
    rng = np.random.default_rng(202)
    image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    for tile in range(pm.TILES):
        view = tile_view(image, tile)
        view[:, :16] = 100
        view[:, 16:] = 200
    image += rng.integers(0, 24, image.shape)
    return [Part([image] * 3, config(3))]


def extremes():
    rng = np.random.default_rng(303)
    parts = []

    # frame 0 has single pixels against a flat field and frame 1 flat blocks of the other value
    # in the same places, bright field first in the left half and dark field first in the right
    # half, so that level 1 saturates in the collapse and shows through level 0
    spots = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    spots[:, :COLUMNS // 2] = pm.PIXEL_MAX
    patches = pm.PIXEL_MAX - spots
    for by in range(ROWS // 4):
        for bx in range(COLUMNS // 4):
            if rng.random() < 0.3:
                row, column = 4 * by + rng.integers(4), 4 * bx + rng.integers(4)
                spots[row, column] = pm.PIXEL_MAX - spots[row, column]
                patches[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = pm.PIXEL_MAX - patches[4 * by, 4 * bx]
    weight = [[0] * 16, [255] * 16, [255] * 16, [0] * 16]
    settings = config(2, [0xfff, 0xfff], [0, 15, 0, 15], weight)
    parts.append(Part([spots, patches], settings))

    # noise at gains 0 and 0xfff, with wrapped, wide, padded and short tile streams
    weight = [[255] + [16] * 15, [16] + [0] * 15, [16] * 16, [16] + [255] * 15]
    settings = config(2, [0x000, 0xfff], [0, 15, 0, 15], weight)
    options = {0: {"wrap": {1, 2}, "extra": {3: 2}},
               1: {"min_width": {4: [15] * 64, 6: [14] * 64}, "drop": {9: 1}}}
    parts.append(Part([noise_image(rng), noise_image(rng)], settings, options=options))
    return parts


def plain(seed, count, gains=(0x100, 0x0c0), order="first-block", shift=(4, 4, 4, 4), full_list=False,
          weight=None):
    rng = np.random.default_rng(seed)
    parts = []
    for _ in range(count):
        settings = config(len(gains), gains, shift, weight)
        parts.append(Part(moving_scenes(rng, gains), settings, order, full_list=full_list))
    return parts


def tile_order():
    return plain(404, 1, order="tile")


def backtoback():
    return plain(505, 3)


def backpressure():
    return plain(606, 1, gains=(0x140, 0x100))


def conflicts():
    return plain(707, 1, order="skewed")


def core_reset():
    return plain(808, 2, gains=(0x0e0, 0x160))


def ring_reset():
    parts = plain(909, 2, gains=(0x100, 0x0c0))
    weight = [falling_table(240, 15)] * pm.LEVELS
    parts[1].settings = config(2, [0x0c0, 0x100], [3, 3, 4, 4], weight)
    parts[1].full_list = True
    return parts


def ring_write():
    parts = plain(1010, 2, gains=(0x100, 0x0c0))
    weight = [falling_table(200 + 10 * k, 10) for k in range(pm.LEVELS)]
    parts[1].settings = config(2, [0x120, 0x0e0], [5, 4, 3, 2], weight)
    return parts


def lead_frame(leads):
    # leads maps a tile to the number of its frame 1 beats moved up to follow its own frame 0
    def edit(beats):
        for tile, count in sorted(leads.items()):
            numbers = [n for n, beat in enumerate(beats) if pm.beat_header(beat)[0] == tile]
            opening = numbers.index(find_beat(beats, tile, first=1, occurrence=1))
            moved = numbers[opening:opening + count]
            position = numbers[opening - 1] + 1
            rest = [beat for n, beat in enumerate(beats) if n not in moved]
            beats = rest[:position] + [beats[n] for n in moved] + rest[position:]
        return beats
    return edit


def run_ahead():
    images = []
    for frame in range(2):
        image = np.zeros((ROWS, COLUMNS), dtype=np.int64)
        for tile in range(pm.TILES):
            tile_view(image, tile)[:] = 100 + 300 * tile + 40 * frame
        images.append(image)
    flat = Part(images, config(2, (0x100, 0x0c0)), order="tile", edit=lead_frame({0: 3}))
    moving = plain(1212, 1)[0]
    moving.edit = lead_frame({3: 2, 7: 3})
    return [flat, moving]


def insert_after(position, beat):
    def edit(beats):
        return beats[:position] + [beat] + beats[position:]
    return edit


def find_beat(beats, tile, first=None, occurrence=0):
    found = 0
    for number, beat in enumerate(beats):
        header = pm.beat_header(beat)
        if header[0] == tile and (first is None or header[1] == first):
            if found == occurrence:
                return number
            found += 1
    raise ValueError("beat not found")


def bad_tile_index(beats):
    middle = len(beats) // 4
    bad = (beats[middle] & ~0xf) | 13
    return beats[:middle] + [bad] + beats[middle:]


def orphan_continuation(beats):
    # a copy of tile 7's second beat, sent before its first beat
    second = beats[find_beat(beats, 7, occurrence=1)]
    position = find_beat(beats, 7, first=1)
    return beats[:position] + [second] + beats[position:]


def first_while_open(beats):
    # tile 4's first beat of frame 1 again, in the middle of that frame
    opening = find_beat(beats, 4, first=1, occurrence=1)
    position = opening + 5 * pm.TILES
    return beats[:position] + [beats[opening]] + beats[position:]


def wrong_start(beats):
    # tile 0's first beat of frame 1 with the start flag set
    position = find_beat(beats, 0, first=1, occurrence=1)
    return beats[:position] + [beats[position] | 1 << 6] + beats[position + 1:]


def malformed():
    parts = plain(1111, 7, gains=(0x100, 0x140))
    for part in parts[1:]:
        part.settings = parts[0].settings
    parts[0].edit = bad_tile_index
    parts[2].edit = orphan_continuation
    parts[4].edit = first_while_open
    parts[5].edit = wrong_start
    return parts


CASES = {
    "workload": (workload, ()),
    "identity": (identity, ()),
    "extremes": (extremes, ()),
    "tile_order": (tile_order, ()),
    "backtoback": (backtoback, ()),
    "backpressure": (backpressure, ()),
    "conflicts": (conflicts, ()),
    "core_reset": (core_reset, (0,)),
    "ring_reset": (ring_reset, ()),
    "ring_write": (ring_write, ()),
    "malformed": (malformed, ()),
    "run_ahead": (run_ahead, ()),
}


def main():
    parser = argparse.ArgumentParser(description="write the test cases and their expected output")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--directory", default=DEFAULT_DIRECTORY)
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        maker, resets = CASES[name]
        superblocks, beats = build(name, maker(), arguments.directory, resets)
        outcomes = " ".join(superblock.outcome for superblock in superblocks)
        out = len(pm.expected_output(superblocks))
        print("%-13s %6d beats in %6d beats out  %s" % (name, len(beats), out, outcomes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
