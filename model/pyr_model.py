import numpy as np

TILES = 12
TILE_SIZE = 32
BLOCKS = 64
BLOCK_SIZE = 4
PIXEL_MAX = 4095
PAYLOAD_BITS = 249
HEADER_BITS = 7
SUPERBLOCK_ROWS = 96
SUPERBLOCK_COLUMNS = 128
OUT_BEAT_PIXELS = 8
LEVELS = 4
MAX_FRAMES = 8
TABLE_ENTRIES = 16

# register addresses
FRAMES = 0x01
GAIN = 0x08
SHIFT = 0x10
WEIGHT = 0x40


def sat16(values):
    return np.clip(values, -32768, 32767)


def mirror(index, size):
    if index < 0:
        return -index
    if index >= size:
        return 2 * (size - 1) - index
    return index


# registers and the core's copy

class Config:
    def __init__(self, frames, gain, shift, weight):
        self.frames = frames
        self.gain = list(gain)
        self.shift = list(shift)
        self.weight = np.array(weight, dtype=np.int64)


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.frames = 3
        self.gain = [0x100] * MAX_FRAMES
        self.shift = [4] * LEVELS
        self.weight = [[0x80] * TABLE_ENTRIES for _ in range(LEVELS)]

    def write(self, address, data):
        if address == FRAMES:
            self.frames = data & 0x7
        elif GAIN <= address < GAIN + MAX_FRAMES:
            self.gain[address - GAIN] = data & 0xfff
        elif SHIFT <= address < SHIFT + LEVELS:
            self.shift[address - SHIFT] = data & 0xf
        elif WEIGHT <= address < WEIGHT + LEVELS * TABLE_ENTRIES:
            level, index = divmod(address - WEIGHT, TABLE_ENTRIES)
            self.weight[level][index] = data & 0xff

    def copy(self):
        return Config(self.frames + 1, self.gain, self.shift, self.weight)


# block decoder

def stream_field(stream, position, width):
    return (stream >> position) & ((1 << width) - 1)


def decode_block(stream, position):
    base = stream_field(stream, position, 12)
    width = stream_field(stream, position + 12, 4)
    position += 16
    pixels = [base]
    for i in range(1, 16):
        residual = stream_field(stream, position, width)
        position += width
        if width and residual >> (width - 1):
            residual -= 1 << width
        if i % BLOCK_SIZE:
            prediction = pixels[i - 1]
        else:
            prediction = pixels[i - BLOCK_SIZE]
        pixels.append((prediction + residual) % 4096)
    return np.array(pixels, dtype=np.int64).reshape(BLOCK_SIZE, BLOCK_SIZE), position


def decode_tile(stream):
    # bits past the last beat read as 0, which a Python int gives for free
    tile = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.int64)
    position = 0
    for block in range(BLOCKS):
        pixels, position = decode_block(stream, position)
        by, bx = divmod(block, TILE_SIZE // BLOCK_SIZE)
        tile[4 * by:4 * by + 4, 4 * bx:4 * bx + 4] = pixels
    return tile


# pyramid

def apply_gain(pixels, gain):
    return np.minimum(32767, (pixels * gain + 128) >> 8)


def reduce(level):
    size = level.shape[0]
    half = size // 2

    def taps(offset):
        return [mirror(2 * i + offset, size) for i in range(half)]

    columns = (level[taps(-2), :] + 4 * level[taps(-1), :] + 6 * level[taps(0), :]
               + 4 * level[taps(1), :] + level[taps(2), :] + 8) >> 4
    rows = (columns[:, taps(-2)] + 4 * columns[:, taps(-1)] + 6 * columns[:, taps(0)]
            + 4 * columns[:, taps(1)] + columns[:, taps(2)] + 8) >> 4
    return rows


def extend_mirror(level):
    size = level.shape[0]
    index = [mirror(i, size) for i in range(-1, size + 1)]
    return level[np.ix_(index, index)]


def extend_superblock(top, tile):
    # top is the 12x16 level-3 image of the super-block
    rows, columns = top.shape
    size = TILE_SIZE // 8
    row_index = [mirror(size * (tile // 4) + j, rows) for j in range(-1, size + 1)]
    column_index = [mirror(size * (tile % 4) + i, columns) for i in range(-1, size + 1)]
    return top[np.ix_(row_index, column_index)]


def expand(extended):
    # extended holds rows and columns -1 to M of the coarse level, at offset 1
    size = extended.shape[0] - 2
    upper = np.zeros((2 * size, size + 2), dtype=np.int64)
    for j in range(size):
        above, centre, below = extended[j], extended[j + 1], extended[j + 2]
        upper[2 * j] = (above + 6 * centre + below + 4) >> 3
        upper[2 * j + 1] = (centre + below + 1) >> 1
    result = np.zeros((2 * size, 2 * size), dtype=np.int64)
    for i in range(size):
        left, centre, right = upper[:, i], upper[:, i + 1], upper[:, i + 2]
        result[:, 2 * i] = (left + 6 * centre + right + 4) >> 3
        result[:, 2 * i + 1] = (centre + right + 1) >> 1
    return result


def superblock_top(levels):
    size = TILE_SIZE // 8
    top = np.zeros((3 * size, 4 * size), dtype=np.int64)
    for tile in range(TILES):
        row, column = size * (tile // 4), size * (tile % 4)
        top[row:row + size, column:column + size] = levels[tile]
    return top


def expand_level(levels, tile, coarse):
    # coarse is the level being expanded, 1, 2 or 3
    if coarse == 3:
        return expand(extend_superblock(superblock_top(levels), tile))
    return expand(extend_mirror(levels[tile]))


def gaussian_pyramids(tiles, gain):
    pyramids = []
    for pixels in tiles:
        level = apply_gain(pixels, gain)
        pyramid = [level]
        for _ in range(LEVELS - 1):
            level = reduce(level)
            pyramid.append(level)
        pyramids.append(pyramid)
    return pyramids


def laplacian_pyramids(tiles, gain):
    gaussians = gaussian_pyramids(tiles, gain)
    laplacians = [[None] * LEVELS for _ in range(TILES)]
    for k in range(LEVELS - 1):
        coarse = [gaussians[tile][k + 1] for tile in range(TILES)]
        for tile in range(TILES):
            expanded = expand_level(coarse, tile, k + 1)
            laplacians[tile][k] = sat16(gaussians[tile][k] - expanded)
    for tile in range(TILES):
        laplacians[tile][LEVELS - 1] = gaussians[tile][LEVELS - 1]
    return laplacians


def blend(accumulator, laplacian, shift, table):
    difference = laplacian - accumulator
    index = np.minimum(15, np.abs(difference) >> shift)
    weight = table[index]
    return sat16(accumulator + ((weight * difference + 128) >> 8))


def collapse(accumulators):
    levels = [[level.copy() for level in tile] for tile in accumulators]
    for k in range(LEVELS - 2, -1, -1):
        coarse = [levels[tile][k + 1] for tile in range(TILES)]
        for tile in range(TILES):
            levels[tile][k] = sat16(levels[tile][k] + expand_level(coarse, tile, k + 1))
    return [np.clip(levels[tile][0], 0, PIXEL_MAX) for tile in range(TILES)]


def merge(frames, config):
    # frames[f][tile] is a 32x32 array of decoded pixels
    accumulators = None
    for f, tiles in enumerate(frames):
        laplacians = laplacian_pyramids(tiles, config.gain[f])
        if accumulators is None:
            accumulators = laplacians
            continue
        for tile in range(TILES):
            for k in range(LEVELS):
                accumulators[tile][k] = blend(accumulators[tile][k], laplacians[tile][k],
                                              config.shift[k], config.weight[k])
    return collapse(accumulators)


# output stream

def superblock_image(tiles):
    image = np.zeros((SUPERBLOCK_ROWS, SUPERBLOCK_COLUMNS), dtype=np.int64)
    for tile in range(TILES):
        row, column = TILE_SIZE * (tile // 4), TILE_SIZE * (tile % 4)
        image[row:row + TILE_SIZE, column:column + TILE_SIZE] = tiles[tile]
    return image


def output_beats(image):
    beats = []
    for row in range(SUPERBLOCK_ROWS):
        for x in range(SUPERBLOCK_COLUMNS // OUT_BEAT_PIXELS):
            beat = 0
            for j in range(OUT_BEAT_PIXELS):
                beat |= int(image[row, OUT_BEAT_PIXELS * x + j]) << (16 * j)
            beats.append(beat)
    return beats


# input unit

def beat_header(beat):
    return beat & 0xf, (beat >> 4) & 1, (beat >> 5) & 1, (beat >> 6) & 1


class SuperBlock:
    def __init__(self, index, config, first_beat):
        self.index = index
        self.config = config
        self.frames = config.frames
        self.first_beat = first_beat
        self.beats = 0
        self.outcome = "running"
        self.error = None
        self.error_beat = None
        self.pixels = [[None] * TILES for _ in range(self.frames)]
        self.image = None
        self.out = []


class InputUnit:
    def __init__(self, config_lists):
        self.config_lists = config_lists
        self.registers = Registers()
        self.superblocks = []
        self.current = None
        self.discarding = True
        self.clear_tiles()

    def clear_tiles(self):
        self.open = [False] * TILES
        self.next_frame = [0] * TILES
        self.stream = [0] * TILES
        self.stream_bits = [0] * TILES
        self.frame_beats = [0] * TILES
        # one tile may send a third beat ahead of the lowest frame, once for each lowest frame
        self.third_beat_frame = None

    def start(self, number):
        index = len(self.superblocks)
        for address, data in self.config_lists.get(index, []):
            self.registers.write(address, data)
        self.current = SuperBlock(index, self.registers.copy(), number)
        self.superblocks.append(self.current)
        self.discarding = False
        self.clear_tiles()

    def check(self, tile, first, start):
        if tile >= TILES:
            return "tile index 12 or more"
        if not first and not self.open[tile]:
            return "continuation without an open frame"
        if first and self.open[tile]:
            return "first beat with an open frame"
        if first and start != (self.next_frame[tile] == 0):
            return "start flag does not match frame 0"
        if first and self.next_frame[tile] >= self.current.frames:
            # a frame past the super-block's count
            return "frame beyond the super-block's count"
        return self.check_run_ahead(tile, first)

    def check_run_ahead(self, tile, first):
        frame = self.next_frame[tile]
        lowest = min(self.next_frame)
        if frame == lowest:
            return None
        if first:
            if frame > lowest + 1:
                return "first beat two frames ahead"
            return None
        if self.frame_beats[tile] >= 3:
            return "fourth beat of a frame ahead"
        if self.frame_beats[tile] == 2 and self.third_beat_frame == frame:
            return "second third beat of a frame ahead"
        return None

    def beat(self, number, beat):
        tile, first, last, start = beat_header(beat)
        if self.discarding:
            if tile == 0 and first and start:
                self.start(number)
            else:
                if self.current is not None:
                    self.current.beats += 1
                return
        superblock = self.current
        superblock.beats += 1

        error = self.check(tile, first, start)
        if error:
            superblock.outcome = "abandoned"
            superblock.error = error
            superblock.error_beat = number
            self.discarding = True
            return

        if first:
            self.open[tile] = True
            self.stream[tile] = 0
            self.stream_bits[tile] = 0
            self.frame_beats[tile] = 0
        self.stream[tile] |= (beat >> HEADER_BITS) << self.stream_bits[tile]
        self.stream_bits[tile] += PAYLOAD_BITS
        self.frame_beats[tile] += 1
        if self.frame_beats[tile] == 3 and self.next_frame[tile] > min(self.next_frame):
            self.third_beat_frame = self.next_frame[tile]
        if not last:
            return

        frame = self.next_frame[tile]
        superblock.pixels[frame][tile] = decode_tile(self.stream[tile])
        self.open[tile] = False
        self.next_frame[tile] += 1
        if all(count == superblock.frames for count in self.next_frame):
            self.finish()

    def finish(self):
        superblock = self.current
        superblock.outcome = "complete"
        superblock.image = superblock_image(merge(superblock.pixels, superblock.config))
        superblock.out = output_beats(superblock.image)
        self.discarding = True

    def core_reset(self):
        # the ring keeps its registers, so the copy after the reset is unchanged
        if self.current is not None and self.current.outcome == "running":
            self.current.outcome = "reset"
        self.discarding = True


def run(beats, config_lists, reset_superblocks=()):
    # a super-block listed in reset_superblocks sees a core reset right after its first beat
    unit = InputUnit(config_lists)
    for number, beat in enumerate(beats):
        unit.beat(number, beat)
        current = unit.current
        if current is not None and current.first_beat == number and current.index in reset_superblocks:
            unit.core_reset()
    return unit.superblocks


def expected_output(superblocks):
    out = []
    for superblock in superblocks:
        out.extend(superblock.out)
    return out
