import os
import shutil
import sys
import tempfile
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import case_files  # noqa: E402
import make_cases  # noqa: E402
import pyr_encoder as pe  # noqa: E402
import pyr_model as pm  # noqa: E402
import run_model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

WORKED_PIXELS = [[100, 110, 120, 130],
                 [105, 115, 125, 135],
                 [104, 104, 104, 104],
                 [90, 95, 100, 99]]
WORKED_BITS = 0x7ca590000fa94a2a94a5064


def small_superblock(seed=1, frames=2):
    rng = np.random.default_rng(seed)
    images = make_cases.moving_scenes(rng, [0x100] * frames, noise=2.0)
    return pe.encode_superblock(images), {0: [(pm.FRAMES, frames - 1)]}


def constant_levels(values):
    sizes = [32, 16, 8, 4]
    return [[np.full((size, size), value, dtype=np.int64) for size, value in zip(sizes, values)]
            for _ in range(pm.TILES)]


class BlockFormat(unittest.TestCase):
    def test_worked_block_decodes(self):
        pixels, length = pm.decode_block(WORKED_BITS, 0)
        self.assertEqual(pixels.tolist(), WORKED_PIXELS)
        self.assertEqual(length, 91)

    def test_worked_block_encodes(self):
        bits, length, width = pe.encode_block(np.array(WORKED_PIXELS))
        self.assertEqual((bits, length, width), (WORKED_BITS, 91, 5))

    def test_smallest_width(self):
        flat = np.full((4, 4), 4095)
        self.assertEqual(pe.encode_block(flat)[2], 0)
        step_down = flat.copy()
        step_down[0, 3] = 4094
        self.assertEqual(pe.encode_block(step_down)[2], 1)
        step_up = np.zeros((4, 4), dtype=np.int64)
        step_up[3, 3] = 1
        self.assertEqual(pe.encode_block(step_up)[2], 2)
        jump = np.zeros((4, 4), dtype=np.int64)
        jump[0, 1] = 4095
        self.assertEqual(pe.encode_block(jump)[2], 13)
        self.assertEqual(pe.encode_block(jump, wrap=True)[2], 2)

    def test_wrap_and_wide_residuals_decode(self):
        rng = np.random.default_rng(5)
        block = rng.integers(0, 4096, (4, 4))
        for options in ({"wrap": True}, {"min_width": 14}, {"min_width": 15}):
            bits, _, _ = pe.encode_block(block, **options)
            self.assertEqual(pm.decode_block(bits, 0)[0].tolist(), block.tolist())

    def test_tile_round_trip(self):
        rng = np.random.default_rng(6)
        tile = rng.integers(0, 4096, (32, 32))
        stream = pe.TileStream(tile)
        self.assertEqual(stream.beat_count(), 55)
        self.assertEqual(pm.decode_tile(stream.bits).tolist(), tile.tolist())


class Arithmetic(unittest.TestCase):
    def test_gain(self):
        pixels = np.array([4095, 3, 1, 1000])
        self.assertEqual(pm.apply_gain(pixels, 0xfff).tolist()[0], 32767)
        self.assertEqual(pm.apply_gain(pixels, 0x080).tolist(), [2048, 2, 1, 500])
        self.assertEqual(pm.apply_gain(pixels, 0x000).tolist(), [0, 0, 0, 0])

    def test_reduce(self):
        level = np.zeros((8, 8), dtype=np.int64)
        level[0, 0] = 16
        reduced = pm.reduce(level)
        self.assertEqual(reduced[0, 0], 2)
        self.assertEqual(reduced.sum(), 2)

        level = np.zeros((8, 8), dtype=np.int64)
        level[7, 7] = 16
        reduced = pm.reduce(level)
        self.assertEqual(reduced[3, 3], 1)
        self.assertEqual(reduced.sum(), 1)

    def test_expand_negative(self):
        coarse = np.zeros((4, 4), dtype=np.int64)
        coarse[0, 0] = -5
        expanded = pm.expand(pm.extend_mirror(coarse))
        self.assertEqual(expanded[0, 0], -3)
        self.assertEqual(expanded[0, 1], -2)
        self.assertEqual(expanded[1, 0], -1)
        self.assertEqual(expanded[1, 1], -1)
        self.assertEqual(expanded[2, 0], -1)
        self.assertEqual(expanded[0, 2], 0)

    def test_expand_mirror(self):
        coarse = np.zeros((4, 4), dtype=np.int64)
        coarse[1, 0] = 8
        expanded = pm.expand(pm.extend_mirror(coarse))
        self.assertEqual(expanded[0, 0], 2)

    def test_superblock_extension(self):
        top = np.arange(12 * 16).reshape(12, 16)
        self.assertEqual(pm.extend_superblock(top, 0)[0, 0], top[1, 1])
        self.assertEqual(pm.extend_superblock(top, 5)[0, 0], top[3, 3])
        self.assertEqual(pm.extend_superblock(top, 11)[5, 5], top[10, 14])
        self.assertEqual(pm.extend_superblock(top, 3)[0, 5], top[1, 14])

    def test_blend_rounding(self):
        table = np.array([128] * 15 + [255])
        cases = [(10, 7, 0, 9), (0, -1, 0, 0), (0, 1, 0, 1), (0, 1000, 4, 996), (0, -1000, 4, -996)]
        for accumulator, laplacian, shift, result in cases:
            blended = pm.blend(np.array([accumulator]), np.array([laplacian]), shift, table)
            self.assertEqual(blended[0], result, (accumulator, laplacian, shift))

    def test_collapse_saturation(self):
        self.assertEqual(pm.collapse(constant_levels([30000, 10000, 0, 0]))[0][0, 0], 4095)
        self.assertEqual(pm.collapse(constant_levels([-30000, -10000, 0, 0]))[0][0, 0], 0)
        # level 1 saturates at 32767, without the clamp the sum would be 7233
        self.assertEqual(pm.collapse(constant_levels([-32767, 30000, 10000, 0]))[0][0, 0], 0)


def scalar_reduce(level):
    size = len(level)
    kernel = [1, 4, 6, 4, 1]

    def g(y, x):
        return int(level[pm.mirror(y, size)][pm.mirror(x, size)])

    def v(y, x):
        return (sum(kernel[n] * g(2 * y + n - 2, x) for n in range(5)) + 8) >> 4

    return [[(sum(kernel[n] * v(y, pm.mirror(2 * x + n - 2, size)) for n in range(5)) + 8) >> 4
             for x in range(size // 2)] for y in range(size // 2)]


def scalar_expand(read, size):
    # read(j, i) gives the coarse level at rows and columns -1 to size
    def u(y, x):
        j = y // 2
        if y % 2 == 0:
            return (read(j - 1, x) + 6 * read(j, x) + read(j + 1, x) + 4) >> 3
        return (read(j, x) + read(j + 1, x) + 1) >> 1

    def e(y, x):
        i = x // 2
        if x % 2 == 0:
            return (u(y, i - 1) + 6 * u(y, i) + u(y, i + 1) + 4) >> 3
        return (u(y, i) + u(y, i + 1) + 1) >> 1

    return [[e(y, x) for x in range(2 * size)] for y in range(2 * size)]


class ScalarCrossCheck(unittest.TestCase):
    def test_reduce(self):
        rng = np.random.default_rng(7)
        for size in (32, 16, 8):
            level = rng.integers(0, 32768, (size, size))
            self.assertEqual(pm.reduce(level).tolist(), scalar_reduce(level.tolist()))

    def test_expand_mirror(self):
        rng = np.random.default_rng(8)
        for size in (16, 8):
            level = rng.integers(-32768, 32768, (size, size))

            def read(j, i):
                return int(level[pm.mirror(j, size)][pm.mirror(i, size)])

            self.assertEqual(pm.expand(pm.extend_mirror(level)).tolist(), scalar_expand(read, size))

    def test_expand_superblock(self):
        rng = np.random.default_rng(9)
        levels = [rng.integers(-32768, 32768, (4, 4)) for _ in range(pm.TILES)]
        for tile in range(pm.TILES):

            def read(j, i):
                row = pm.mirror(4 * (tile // 4) + j, 12)
                column = pm.mirror(4 * (tile % 4) + i, 16)
                return int(levels[4 * (row // 4) + column // 4][row % 4][column % 4])

            self.assertEqual(pm.expand_level(levels, tile, 3).tolist(), scalar_expand(read, 4))


class Identity(unittest.TestCase):
    def test_identical_frames_return_the_frame(self):
        part = make_cases.identity()[0]
        beats = pe.encode_superblock(part.images)
        superblocks = pm.run(beats, {0: make_cases.write_list(part.settings)})
        self.assertEqual(superblocks[0].outcome, "complete")
        self.assertTrue(np.array_equal(superblocks[0].image, part.images[0]))

    def test_identity_case_file(self):
        part = make_cases.identity()[0]
        expected = pm.output_beats(part.images[0])
        self.assertEqual(case_files.read_hex(os.path.join(CASES, "identity.out.hex")), expected)


class StreamErrors(unittest.TestCase):
    def setUp(self):
        self.beats, self.configs = small_superblock()
        self.good = pm.run(self.beats, self.configs)

    def outcome(self, beats):
        return [superblock.outcome for superblock in pm.run(beats, self.configs)]

    def test_good_stream_completes(self):
        self.assertEqual([s.outcome for s in self.good], ["complete"])

    def test_tile_index(self):
        bad = pe.make_beat(12, 0, 0, 0, 0)
        self.assertEqual(self.outcome(self.beats[:40] + [bad] + self.beats[40:]), ["abandoned"])

    def test_continuation_without_open_frame(self):
        position = make_cases.find_beat(self.beats, 7, first=1)
        second = self.beats[make_cases.find_beat(self.beats, 7, occurrence=1)]
        bad = self.beats[:position] + [second] + self.beats[position:]
        self.assertEqual(self.outcome(bad), ["abandoned"])

    def test_first_with_open_frame(self):
        position = make_cases.find_beat(self.beats, 3, occurrence=1)
        opening = self.beats[make_cases.find_beat(self.beats, 3, first=1)]
        bad = self.beats[:position] + [opening] + self.beats[position:]
        self.assertEqual(self.outcome(bad), ["abandoned"])

    def test_start_flag(self):
        position = make_cases.find_beat(self.beats, 3, first=1)
        cleared = self.beats[:position] + [self.beats[position] & ~(1 << 6)] + self.beats[position + 1:]
        self.assertEqual(self.outcome(cleared), ["abandoned"])
        position = make_cases.find_beat(self.beats, 0, first=1, occurrence=1)
        set_late = self.beats[:position] + [self.beats[position] | 1 << 6] + self.beats[position + 1:]
        self.assertEqual(self.outcome(set_late), ["abandoned"])

    def test_frame_beyond_count(self):
        position = make_cases.find_beat(self.beats, 5, first=1, occurrence=1)
        end = len(self.beats)
        for number in range(position, len(self.beats)):
            if pm.beat_header(self.beats[number])[0] == 5 and pm.beat_header(self.beats[number])[2]:
                end = number + 1
                break
        third = self.beats[position:end]
        superblock = pm.run(self.beats[:-1] + third + self.beats[-1:], self.configs)[0]
        self.assertEqual(superblock.outcome, "abandoned")
        self.assertEqual(superblock.error, "frame beyond the super-block's count")

    def test_discarding_until_start(self):
        bad = pe.make_beat(13, 1, 0, 1, 0)
        stream = self.beats[:10] + [bad] + self.beats[10:] + self.beats
        superblocks = pm.run(stream, self.configs)
        self.assertEqual([s.outcome for s in superblocks], ["abandoned", "complete"])
        self.assertEqual(superblocks[0].beats, len(self.beats) + 1)
        self.assertEqual(superblocks[1].out, self.good[0].out)

    def test_beats_before_a_start_are_dropped(self):
        stray = [beat for beat in self.beats if pm.beat_header(beat)[0] != 0][:20]
        superblocks = pm.run(stray + self.beats, self.configs)
        self.assertEqual([s.outcome for s in superblocks], ["complete"])
        self.assertEqual(superblocks[0].out, self.good[0].out)

    def test_core_reset(self):
        superblocks = pm.run(self.beats + self.beats, self.configs, reset_superblocks={0})
        self.assertEqual([s.outcome for s in superblocks], ["reset", "complete"])
        self.assertEqual(pm.expected_output(superblocks), self.good[0].out)


class RunAhead(unittest.TestCase):
    def setUp(self):
        rng = np.random.default_rng(4)
        self.images = make_cases.moving_scenes(rng, [0x100, 0x100], noise=2.0)
        self.configs = {0: [(pm.FRAMES, 1)]}
        self.good = pm.run(pe.encode_superblock(self.images), self.configs)

    def run_leads(self, order, leads):
        beats = make_cases.lead_frame(leads)(pe.encode_superblock(self.images, order))
        return pm.run(beats, self.configs)[0]

    def test_leads_decode_as_the_stated_order(self):
        for order, leads in (("tile", {0: 3}), ("first-block", {3: 2, 7: 3})):
            superblock = self.run_leads(order, leads)
            self.assertEqual(superblock.outcome, "complete", leads)
            self.assertEqual(superblock.out, self.good[0].out, leads)

    def test_fourth_beat_ahead(self):
        superblock = self.run_leads("tile", {0: 4})
        self.assertEqual(superblock.outcome, "abandoned")
        self.assertEqual(superblock.error, "fourth beat of a frame ahead")

    def test_second_third_beat_ahead(self):
        superblock = self.run_leads("tile", {0: 3, 1: 3})
        self.assertEqual(superblock.outcome, "abandoned")
        self.assertEqual(superblock.error, "second third beat of a frame ahead")

    def test_first_beat_two_frames_ahead(self):
        # tile 0 sends frames 0 and 1 as one beat each, then opens frame 2
        beats = [pe.make_beat(0, 1, 1, 1, 0), pe.make_beat(0, 1, 1, 0, 0), pe.make_beat(0, 1, 0, 0, 0)]
        superblock = pm.run(beats, {0: [(pm.FRAMES, 2)]})[0]
        self.assertEqual(superblock.outcome, "abandoned")
        self.assertEqual(superblock.error, "first beat two frames ahead")
        self.assertEqual(superblock.error_beat, 2)


class StreamLength(unittest.TestCase):
    def test_extra_beats_are_ignored(self):
        rng = np.random.default_rng(2)
        images = make_cases.moving_scenes(rng, [0x100, 0x100], noise=2.0)
        configs = {0: [(pm.FRAMES, 1)]}
        plain = pm.run(pe.encode_superblock(images), configs)
        padded = pm.run(pe.encode_superblock(images, options={1: {"extra": {4: 3}}}), configs)
        self.assertEqual(padded[0].out, plain[0].out)

    def test_short_stream_reads_zeros(self):
        rng = np.random.default_rng(3)
        tile = rng.integers(0, 4096, (32, 32))
        stream = pe.TileStream(tile)
        share = pe.FrameBeats(0, stream, 0, drop=1)
        kept = (1 << (pe.PAYLOAD_BITS * len(share.beats))) - 1
        self.assertTrue(pm.beat_header(share.beats[-1])[2])
        expected = pm.decode_tile(stream.bits & kept)
        self.assertFalse(np.array_equal(expected, tile))
        images = [np.zeros((96, 128), dtype=np.int64)] * 2
        images[0] = images[0].copy()
        images[0][:32, :32] = tile
        beats = pe.encode_superblock(images, options={0: {"drop": {0: 1}}})
        superblock = pm.run(beats, {0: [(pm.FRAMES, 1)]})[0]
        self.assertEqual(superblock.pixels[0][0].tolist(), expected.tolist())


class CaseFiles(unittest.TestCase):
    def test_cases_match_the_model(self):
        names = run_model.case_names(CASES)
        self.assertIn("workload", names)
        for name in names:
            self.assertEqual(run_model.compare(CASES, name), [], name)

    def test_changed_case_is_caught(self):
        with tempfile.TemporaryDirectory() as scratch:
            for path in case_files.case_paths(CASES, "identity").values():
                shutil.copy(path, scratch)
            out_path = case_files.case_paths(scratch, "identity")["out.hex"]
            with open(out_path) as handle:
                lines = handle.readlines()
            lines[700] = "%032x\n" % (int(lines[700], 16) ^ 1)
            with open(out_path, "w") as handle:
                handle.writelines(lines)
            self.assertNotEqual(run_model.compare(scratch, "identity"), [])

            summary_path = case_files.case_paths(scratch, "identity")["txt"]
            with open(summary_path, "a") as handle:
                handle.write("1 2 complete 10\n")
            self.assertTrue(any("super-blocks" in p for p in run_model.compare(scratch, "identity")))


if __name__ == "__main__":
    unittest.main()
