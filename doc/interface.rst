Chancel-PYR interface
=====================

Chancel-PYR merges two to eight aligned raw frames of a 128x96-pixel super-block into a Laplacian
pyramid accumulator, then collapses the accumulator and streams the merged super-block out. This
document gives everything that can be seen at the ports of ``chancel_pyr``: the ports, the stream
formats, the arithmetic that links input to output, the register ring and its registers, the
behaviour under reset, and the outcome wherever two requests meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``in_valid``, ``in_ready``, ``in_data``
     - in, out, in
     - 1, 1, 256
     - ``clk``
     - compressed input stream; ``in_ready`` is driven from a register
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 128
     - ``clk``
     - merged pixel stream, eight pixels a beat
   * - ``irq``
     - out
     - 1
     - ``clk``
     - level: super-block done or stream error
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low, asynchronous assertion
   * - ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data``
     - in, out, in
     - 1, 1, 16
     - ``ring_clk``
     - ring words from the upstream node; ``ring_in_ready`` is driven from a register
   * - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data``
     - out, in, out
     - 1, 1, 16
     - ``ring_clk``
     - ring words to the downstream node
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 in scan test, where it bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in functional use; 1 shifts the scan chains
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - see below
     - scan chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

A transfer takes place on a rising clock edge where both valid and ready are high. A source keeps
valid and its data stable until the transfer. ``test_mode`` and ``scan_en`` are static in each mode
and must be 0 in functional use.

Input stream
------------

Each beat carries a seven-bit header and a 249-bit payload from the packed block stream of one tile.

.. list-table::
   :header-rows: 1

   * - bits of ``in_data``
     - field
     - meaning
   * - 3:0
     - ``tile``
     - tile index, 0 to 11
   * - 4
     - ``first``
     - first beat of this tile's share of a frame
   * - 5
     - ``last``
     - last beat of this tile's share of a frame
   * - 6
     - ``start``
     - set on every ``first`` beat of a super-block's first frame; read only where ``first`` is set
   * - 255:7
     - payload
     - 249 bits of the tile's block stream; payload bit j of beat b is stream bit 249b + j

Tile t covers the 32x32 pixels of the super-block from column 32(t mod 4) and row 32(t div 4). Its
frame is coded as 64 blocks of 4x4 pixels, in raster order of blocks. Block (bx, by) covers tile rows
4by to 4by+3 and tile columns 4bx to 4bx+3. The blocks are concatenated without gaps, each field least
significant bit first. A block is:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``base``
     - 12
     - pixel (0, 0) of the block, unsigned
   * - ``width``
     - 4
     - residual width w, 0 to 15
   * - residuals
     - 15 w
     - pixels 1 to 15 in raster order within the block, each a w-bit two's complement residual

Pixel (r, c) of a block, with i = 4r + c from 1 to 15, is (pred + residual) mod 4096. The predictor is
pixel (r, c - 1) for c > 0, and pixel (r - 1, 0), the pixel above, for c = 0. With w = 0 every residual
is 0. A 12-bit difference always fits in 13 bits, so w above 13 is never needed; it is decoded by the
same rule. A block is 16 + 15w bits long, 16 to 241 bits, and a tile's frame takes at least five beats
and, with w at most 13, at most 55.

A worked block, with base 100 and w = 5:

.. list-table::
   :header-rows: 1

   * - row
     - pixels
     - residuals
   * - 0
     - 100 110 120 130
     - (base) 10 10 10
   * - 1
     - 105 115 125 135
     - 5 10 10 10
   * - 2
     - 104 104 104 104
     - -1 0 0 0
   * - 3
     - 90 95 100 99
     - -14 5 5 -1

Its 91 bits, stream bit 0 on the right, are ``0x7ca590000fa94a2a94a5064``.

The payload bits after a tile's 64th block are padding and are ignored. If the tile's ``last`` beat
arrives before 64 blocks are complete, the missing bits read as 0. Beats between the one that
completes the 64th block and the ``last`` beat are taken and ignored.

Stream order
~~~~~~~~~~~~

Within a tile, beats arrive in stream order, and a tile's frames arrive in order. Across tiles the order
is free within one bound. Until every tile has sent the last beat of frame f, a tile may send at most
two beats of frame f + 1 and none of a later frame, and one tile may send a third beat of frame f + 1.
Every order within the bound is decoded correctly, but the stated throughput holds only for the
following order: beats leave the fabric in order of the block that holds their first payload bit, and
tiles in index order where that block is equal. Every tile then advances at one block per
16 / ``LANES`` cycles. A super-block starts with tile 0's ``first`` beat of frame 0.

Frame count and stream errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The number of frames F of a super-block is taken from the core's copy of ``FRAMES`` when its first
beat is accepted. The input unit keeps, for every tile, whether a frame is open (between its ``first``
and ``last`` beats) and the index of that tile's next frame. A beat is a stream error when:

- ``tile`` is 12 or more;
- ``first`` is clear and the tile has no open frame;
- ``first`` is set and the tile has an open frame;
- ``first`` is set and ``start`` does not equal (the tile's next frame is frame 0);
- ``first`` is set and the tile has already received all F frames of the super-block in progress;
- the beat goes beyond the bound of Stream order, where frame f is the earliest frame of which some
  tile has not sent the last beat: a beat of a frame after f + 1, a fourth beat of frame f + 1, or a
  third beat of frame f + 1 once another tile has sent one.

Between super-blocks, once every tile has received its F frames, the input unit waits for the next
super-block's first beat. A beat that is not tile 0's ``first`` beat with ``start`` set is then a stream
error: it is dropped, ``irq`` rises and ``STATUS.error`` is set, and no super-block is affected. While
discarding after a reset or an earlier error, such beats are dropped without a further error.

A beat in error is taken from the stream and dropped. The super-block in progress is abandoned and
gives no output. ``irq`` rises and ``STATUS.error`` is set. Every beat that follows is taken and dropped
until a beat of tile 0 with ``first`` and ``start`` set, which is accepted and starts a new super-block.
The same discarding follows a core reset.

``in_ready`` is low while the core is in reset, while it has no configuration copy, while the input
queue is full, and from the moment the last beats of a super-block's last frame have been accepted
for all twelve tiles until the last output beat of that super-block has been taken. A beat for a tile
whose two-beat window is full waits at the head of the input queue, and the beats behind it wait with
it. The one third beat of frame f + 1 that the bound allows waits beside the queue instead, so the
beats behind it pass.

Arithmetic
----------

Pixels are processed as 16-bit two's complement. ``sat16`` clamps to -32768..32767. ``>>`` is an
arithmetic shift right, so every ``(s + h) >> n`` below rounds half up.

Gain
~~~~

Frame f has the gain g = ``GAIN[f]``, unsigned 4.8. A decoded pixel p gives
G0 = min(32767, (p g + 128) >> 8). A gain of 0x100 leaves the pixel unchanged.

Pyramid
~~~~~~~

Each tile holds four levels, of 32, 16, 8 and 4 pixels square. Border indices are mirrored at the tile
edge: for a level of size N, index -1 reads 1, -2 reads 2, N reads N - 2 and N + 1 reads N - 3.

Reduce, from level k to k + 1, filters columns first and then rows, each pass with the 1-4-6-4-1
kernel, keeping even positions:

- V[y][x] = (G[2y-2][x] + 4 G[2y-1][x] + 6 G[2y][x] + 4 G[2y+1][x] + G[2y+2][x] + 8) >> 4
- R[y][x] = (V[y][2x-2] + 4 V[y][2x-1] + 6 V[y][2x] + 4 V[y][2x+1] + V[y][2x+2] + 8) >> 4

Expand, from a level C of size M to size 2M, first extends C to rows and columns -1 to M, then filters
columns and then rows:

- U[2j][x] = (C[j-1][x] + 6 C[j][x] + C[j+1][x] + 4) >> 3 and U[2j+1][x] = (C[j][x] + C[j+1][x] + 1) >> 1,
  for x from -1 to M
- E[y][2i] = (U[y][i-1] + 6 U[y][i] + U[y][i+1] + 4) >> 3 and E[y][2i+1] = (U[y][i] + U[y][i+1] + 1) >> 1

For levels 1 and 2 the extension is the mirror above. Level 3, the coarsest, is extended from the
super-block: the level-3 images of the twelve tiles form a 16x12 image S, tile t's pixel (j, i) being
S[4(t div 4) + j][4(t mod 4) + i], and the extension of tile t is S at those coordinates with rows and
columns -1 to 4, mirrored at the edges of S (by the rule above with N = 12 for rows and 16 for
columns). The same rule holds in the build of every frame and in the collapse.

The Laplacian levels are L_k = sat16(G_k - E(G_{k+1})) for k = 0, 1, 2, and L3 = G3.

Blend
~~~~~

The first frame of a super-block loads the accumulator: A_k = L_k. Each later frame blends every level:

- d = L_k - A_k
- index = min(15, abs(d) >> ``SHIFT[k]``)
- w = ``WEIGHT[k][index]``
- A_k = sat16(A_k + ((w d + 128) >> 8))

A large difference, such as motion, selects a high index, so the table's later entries are normally
the smaller weights.

Collapse and output
~~~~~~~~~~~~~~~~~~~

After the last frame, A3 is kept, and for k = 2, 1, 0 in turn A_k = sat16(A_k + E(A_{k+1})), level 3
extended from the super-block as above. The output pixel is min(4095, max(0, A0)).

Merging identical frames at unity gain returns the frame exactly, seams included, as long as no
value saturates.

Output stream
-------------

The merged super-block leaves in raster order, 16 beats a row and 96 rows, 1,536 beats in all. Beat
16Y + X carries pixels 8X to 8X + 7 of row Y, pixel 8X + j in ``out_data[16j+15:16j]``, zero-extended
from 12 bits.

``irq``
-------

``irq`` is the OR of two flags. ``done`` is set when the last output beat of a super-block is taken.
``error`` is set by a stream error. Both are cleared when the first beat of the next super-block is
accepted, and by a core reset. Each flag changes at the ``clk`` edge after its event. The exception is
a beat taken in the cycle in which a stream error is found. It is checked, and acts on the flags, only
once the abandoned super-block has been cleared, 11 to 16 cycles after it was taken and one cycle
later for every stall cycle in that time.

Register ring
-------------

The ring carries 16-bit words. A packet is two words: a header and a data word.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - values
   * - 15:14
     - ``op``
     - 0 write, 1 read, 2 read response, 3 other
   * - 13:8
     - ``node``
     - 0x11 addresses this engine
   * - 7:0
     - ``address``
     - register address

A write or a read whose ``node`` is 0x11 is taken off the ring. A write updates the register and is
not forwarded. A read is forwarded as a read response (``op`` 2, the same node and address) whose data
word is the register's value. Every other packet is forwarded unchanged. Packets leave in the order
they arrive. The node forwards one word a ``ring_clk`` cycle while the downstream node is ready. A
packet's two words can be apart, at the input and at the output, and a header can leave before its
data word has arrived.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - description
   * - 0x00
     - ``ID``
     - 15:0, read only
     - 0x5059
     - identifies the engine
   * - 0x01
     - ``FRAMES``
     - 2:0
     - 3
     - frames a super-block, minus one; 0 gives one frame, collapsed unmerged
   * - 0x02
     - ``COMMIT``
     - 0, read only
     - 0
     - a write (of any value) requests a copy; reads 1 while a copy is in progress
   * - 0x03
     - ``STATUS``
     - 3:0, read only
     - 0
     - bit 0 ``done``, bit 1 ``error``, bit 2 copy in progress, bit 3 the core holds a copy
   * - 0x08 to 0x0F
     - ``GAIN[f]``
     - 11:0
     - 0x100
     - gain of frame f, unsigned 4.8
   * - 0x10 to 0x13
     - ``SHIFT[k]``
     - 3:0
     - 4
     - weight index shift of level k
   * - 0x40 to 0x7F
     - ``WEIGHT[k][i]``
     - 7:0
     - 0x80
     - at address 0x40 + 16k + i

Unused addresses read 0 and ignore writes, and so do bits above a register's field.
``STATUS`` bits 0, 1 and 3 come from the core through a synchronizer, so they follow the core within
three ``ring_clk`` cycles, also after a ring reset alone.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core works on its own copy of ``FRAMES``, ``GAIN``, ``SHIFT`` and ``WEIGHT``. A copy is made when it
is requested, by a write to ``COMMIT`` or by the core after a core reset, and is taken by the core only
between super-blocks. A super-block keeps the configuration it started with. From the request until
the copy is complete, a write to a configuration register or to ``COMMIT`` is taken into the node and
waits there, with ``ring_in_ready`` low for the words behind it, until the copy is complete, and is
then carried out. Other writes are not held. Reads and packets for other nodes pass only up to such a
held write, since the ring keeps its order.

Resets
------

No port accepts or offers a transfer while the logic behind it is in reset: ``in_ready``, ``out_valid``
and ``irq`` fall as soon as ``rst_n`` falls, and ``ring_in_ready`` and ``ring_out_valid`` as soon as
``ring_rst_n`` falls, without waiting for a clock edge.

A core reset alone returns the core to its reset state and abandons any super-block in progress, with
no output. The ring and its registers keep their values. After the reset ends, the core requests a copy
of the configuration and keeps ``in_ready`` low until it has it. It then discards beats until a
super-block starts, as after a stream error.

A ring reset alone returns the ring registers to their reset values and drops every packet that the
node holds. A super-block in progress runs to the end on the core's copy. A ring reset that begins
while a copy is in progress leaves the core's copy undefined until the next commit.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - requests of several tiles to one bank in one cycle
     - served one a cycle in tile order; results are as without the conflict, only later
   * - a tile's read after its own write to the same word
     - returns the written value
   * - output reads against decode writes
     - never the same word; their order is free
   * - output reads of a result against the next super-block's accumulator writes
     - the next super-block's first beat is not accepted until the last output beat of the one before
       has been taken
   * - a beat for a tile whose window is full
     - waits at the head of the input queue, with every beat behind it, or beside the queue if it is
       the third beat of frame f + 1 that Stream order allows
   * - a header that names no tile
     - dropped as a stream error
   * - a ring write during a super-block
     - changes the ring register at once and the core's copy only at a commit, between super-blocks
   * - a ring write while a copy is in progress
     - held until the copy is complete, then carried out
   * - a commit while a super-block runs
     - the copy is taken after the super-block's collapse, before the next super-block's first beat
   * - a commit that meets a super-block's first beat between super-blocks
     - that super-block runs wholly on the old or wholly on the new configuration, and the next one on
       the new

Throughput
----------

With ``LANES`` = 2 and the input in the stated order, consecutive frames of one super-block start at
most 2,100 cycles apart, stalls included. The figure scales as 4,200 / ``LANES``. The super-block tail,
from the last frame's last beat to the last output beat, is a figure of its own.
