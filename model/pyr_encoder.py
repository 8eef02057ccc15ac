import numpy as np

TILES = 12
TILE_SIZE = 32
BLOCK_SIZE = 4
PAYLOAD_BITS = 249
PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1


def residual_width(residual):
    if residual == 0:
        return 0
    if residual > 0:
        return residual.bit_length() + 1
    return (~residual).bit_length() + 1


def block_residuals(pixels, wrap=False):
    values = [int(v) for v in np.asarray(pixels).reshape(-1)]
    residuals = []
    for i in range(1, 16):
        prediction = values[i - 1] if i % BLOCK_SIZE else values[i - BLOCK_SIZE]
        difference = values[i] - prediction
        if wrap:
            # the decoder adds modulo 4096, so the shortest representative is enough
            difference = (difference + 2048) % 4096 - 2048
        residuals.append(difference)
    return values[0], residuals


def encode_block(pixels, wrap=False, min_width=0):
    base, residuals = block_residuals(pixels, wrap)
    width = max([min_width] + [residual_width(r) for r in residuals])
    if width > 15:
        raise ValueError("block needs more than 15 residual bits")
    bits = base | (width << 12)
    position = 16
    for residual in residuals:
        bits |= (residual & ((1 << width) - 1)) << position
        position += width
    return bits, position, width


def tile_blocks(tile):
    blocks = []
    for by in range(TILE_SIZE // BLOCK_SIZE):
        for bx in range(TILE_SIZE // BLOCK_SIZE):
            blocks.append(tile[4 * by:4 * by + 4, 4 * bx:4 * bx + 4])
    return blocks


class TileStream:
    def __init__(self, tile, wrap=False, min_width=None):
        self.bits = 0
        self.length = 0
        self.block_starts = []
        self.widths = []
        for number, block in enumerate(tile_blocks(tile)):
            least = 0 if min_width is None else min_width[number]
            bits, length, width = encode_block(block, wrap, least)
            self.block_starts.append(self.length)
            self.bits |= bits << self.length
            self.length += length
            self.widths.append(width)

    def beat_count(self):
        return -(-self.length // PAYLOAD_BITS)

    def first_block(self, beat):
        position = beat * PAYLOAD_BITS
        if position >= self.length:
            return len(self.block_starts)
        block = 0
        while block + 1 < len(self.block_starts) and self.block_starts[block + 1] <= position:
            block += 1
        return block


def make_beat(tile, first, last, start, payload):
    return (payload << 7) | (start << 6) | (last << 5) | (first << 4) | tile


class FrameBeats:
    def __init__(self, tile, stream, frame, extra=0, drop=0):
        count = stream.beat_count() + extra - drop
        self.tile = tile
        self.beats = []
        self.first_blocks = []
        for number in range(count):
            payload = (stream.bits >> (PAYLOAD_BITS * number)) & PAYLOAD_MASK
            first = int(number == 0)
            last = int(number == count - 1)
            start = int(first and frame == 0)
            self.beats.append(make_beat(tile, first, last, start, payload))
            self.first_blocks.append(stream.first_block(number))


def order_frame(shares, order):
    entries = []
    for share in shares:
        for number, beat in enumerate(share.beats):
            block = share.first_blocks[number]
            if order == "first-block":
                key = (block, share.tile, number)
            elif order == "tile":
                key = (share.tile, number)
            elif order == "skewed":
                key = (block + 2 * (share.tile % 3), share.tile, number)
            else:
                raise ValueError(order)
            entries.append((key, beat))
    entries.sort(key=lambda entry: entry[0])
    return [beat for _, beat in entries]


def split_tiles(image):
    image = np.asarray(image, dtype=np.int64)
    tiles = []
    for tile in range(TILES):
        row, column = TILE_SIZE * (tile // 4), TILE_SIZE * (tile % 4)
        tiles.append(image[row:row + TILE_SIZE, column:column + TILE_SIZE])
    return tiles


def encode_frame(image, frame, order="first-block", wrap=(), min_width=None, extra=None,
                 drop=None):
    # wrap is a set of tiles coded modulo 4096, min_width maps a tile to per-block widths,
    # extra and drop map a tile to beats added after or cut from the end of its share
    min_width = min_width or {}
    extra = extra or {}
    drop = drop or {}
    shares = []
    for tile, pixels in enumerate(split_tiles(image)):
        stream = TileStream(pixels, tile in wrap, min_width.get(tile))
        shares.append(FrameBeats(tile, stream, frame, extra.get(tile, 0), drop.get(tile, 0)))
    return order_frame(shares, order)


def encode_superblock(images, order="first-block", options=None):
    # options[f] holds encode_frame keyword arguments for frame f
    options = options or {}
    beats = []
    for frame, image in enumerate(images):
        beats.extend(encode_frame(image, frame, order, **options.get(frame, {})))
    return beats
