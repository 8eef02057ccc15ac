Chancel-PYR design specification
================================

Chancel-PYR is the multi-frame HDR and noise-reduction engine of the camera subsystem. It is built in
ASAP7 for a 943 ps core clock (1.06 GHz) at the slow corner (SS, 0.63 V, 100 C). Twelve identical
tiles, ``pyr_tile``, each own a 32x32 region of the super-block and are hardened once. The top level,
``chancel_pyr``, holds the sixteen banks, the crossbar, the level sequencer, the stall decision, the
broadcast root, the input and output units and the register ring. What is seen at the ports is given
in the interface specification; this document describes how the design produces it.

Parameters
----------

``pyr_pkg`` holds every width and the sizing parameter ``LANES``, the pixels a tile produces in a
cycle. The tile is instantiated with no parameter override.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - function
   * - input unit
     - top
     - registers ``in_data``, checks the header, queues the beat and passes it to its tile over the
       input broadcast when the tile has a credit; the one third beat of a tile's next frame that the
       stream order allows waits in a park beside the queue
   * - broadcast root
     - top
     - one register stage feeding every tile: command, frame gain, the level's table and shift, halo
       words and input beats
   * - level sequencer
     - top
     - steps all tiles through the passes together and waits for every tile's ``done`` and an idle
       crossbar between passes
   * - crossbar
     - top
     - four group crossbars, each joining three tile ports and the output port to four banks
   * - stall decision
     - top
     - one register holding the OR of the banks' conflict and backlog flags
   * - output unit
     - top
     - reads level-3 words for the halo exchange and the result in raster order; lowest priority
   * - register ring
     - top
     - ring node and configuration registers on ``ring_clk``, and the copy into ``clk``
   * - window and decoder
     - tile
     - a two-beat window of the tile's stream, decoding ``LANES`` pixels a cycle; on ``DECODE``, beats
       ahead of the tile's ``first`` beat are dropped with a credit each, and ``ABORT`` drops the
       window's beats, and a beat arriving with it, without credits
   * - gain
     - tile
     - p g, rounded and clamped
   * - row engine
     - tile
     - reduce, expand, Laplacian, blend and reconstruct, one level a pass
   * - halo
     - tile
     - the 20 level-3 pixels around the tile, taken from the broadcast

Memories, clock gates and synchronizers stand behind the wrappers ``pyr_bank``, ``pyr_icg`` and
``pyr_sync``.

Memory map
----------

Tile t belongs to group g = t div 3 at slot s = t mod 3. Group g owns banks 4g to 4g + 3, each a
``fakeram_256x128`` of 256 words of eight 16-bit pixels. A tile word address a, from 0 to 339, maps to
bank (a + s) mod 4 of its group at word 85s + (a div 4).

.. list-table::
   :header-rows: 1

   * - region
     - level 0
     - level 1
     - level 2
     - level 3
   * - frame pyramid G
     - 0 to 127
     - 128 to 159
     - 160 to 167
     - 168 to 169
   * - accumulator A
     - 170 to 297
     - 298 to 329
     - 330 to 337
     - 338 to 339

Row y of a level of size N starts at word (N / 8) y for levels 0 to 2, and pixel 8k + j of the row is
lane j of word k. Level 3 word w holds rows 2w and 2w + 1, the first in lanes 0 to 3 and the second
in lanes 4 to 7. Lane j is bits 16j + 15 to 16j of the word.

Passes
------

The sequencer sends one command to all tiles at once and waits until every tile has raised ``done``
and the crossbar is idle (no tile-side register holding a request not yet pushed, no request in a
queue, no read in flight and no read data waiting). It samples ``done`` only once its command has
reached the tiles, two edges after it is issued, since the broadcast register lies between them. A super-block of F frames runs:

.. list-table::
   :header-rows: 1

   * - pass
     - command
     - work in each tile
   * - decode
     - ``DECODE``
     - decode 64 blocks, apply the frame's gain and write G0
   * - reduce 0
     - ``REDUCE`` 0
     - G0 to G1
   * - blend 0
     - ``BLEND`` 0
     - L0 = G0 - E(G1), blend into A0 (load in frame 0)
   * - reduce 1, blend 1
     - ``REDUCE`` 1, ``BLEND`` 1
     - G1 to G2, then L1 into A1
   * - reduce 2
     - ``REDUCE`` 2
     - G2 to G3
   * - halo
     - (output unit)
     - the output unit reads the 24 G3 words and the broadcast root sends them to every tile
   * - blend 2, blend 3
     - ``BLEND`` 2, ``BLEND`` 3
     - L2 with the halo into A2, then G3 into A3

After frame F - 1 the collapse runs: a halo pass on A3, then ``RECON`` 2, 1 and 0. The output unit then
streams A0. The input unit holds ``in_ready`` low from the last beats of the super-block until its last
output beat has been taken, so the next super-block never writes an accumulator word that is still to
be read, its first beat never clears ``done`` before that beat sets it, and no frame interval contains
output time.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock; the top's synchronized core reset, applied synchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls; ``scan_en`` is the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - the tile's four chains; stitched in layout
   * - ``tile_id``
     - in
     - 4
     - tied at the top
   * - ``stall``
     - in
     - 1
     - the stall decision, registered in the tile's stall register
   * - ``bc_cmd_valid``, ``bc_cmd``
     - in
     - 1, 8
     - command: bits 3:0 op, 5:4 level, 6 first frame
   * - ``bc_gain``
     - in
     - 12
     - gain of the frame being decoded
   * - ``bc_weights``, ``bc_shift``
     - in
     - 128, 4
     - the table and shift of the command's level; entry i in bits 8i + 7 to 8i
   * - ``bc_halo_valid``, ``bc_halo_index``, ``bc_halo_data``
     - in
     - 1, 5, 128
     - a level-3 word: index 2u + w is word w of tile u
   * - ``bc_beat_valid``, ``bc_beat_data``
     - in
     - 1, 256
     - an input beat, taken by the tile its header names
   * - ``beat_credit``
     - out
     - 1
     - one enabled cycle for each beat that leaves the tile's window
   * - ``done``
     - out
     - 1
     - low from a command until its pass has issued its last request
   * - ``req_valid``, ``req_write``, ``req_addr``, ``req_wdata``
     - out
     - 1, 1, 9, 128
     - one bank request a cycle
   * - ``rsp_valid``, ``rsp_data``
     - in
     - 1, 128
     - read data, in request order

Command ops are 0 ``NOP``, 1 ``DECODE``, 2 ``REDUCE``, 3 ``BLEND``, 4 ``RECON`` and 5 ``ABORT``.
``done`` is high out of reset, falls at the edge that takes any command and rises one edge after the
pass's last request has left; a command that does no work (``NOP``, ``ABORT``, an unknown op)
returns ``done`` two edges later. A command other than ``ABORT`` that arrives while a pass runs is
ignored. ``ABORT`` empties the window and returns the tile to idle; at most one request leaves at the
edge that takes it and none after, and read data still outstanding is counted in and dropped. A tile
never has more than four reads outstanding, and its writes take the port ahead of its reads.
Every ``bc_`` input passes through one input register at the tile's edge, in the frozen domain, so
the broadcast wires from the inner corner end on flops; ``done`` alone is cleared straight from
``bc_cmd_valid``, so it still falls at the edge that takes the command. The payload registers load
only with their valid: ``bc_cmd``, ``bc_gain``, ``bc_weights`` and ``bc_shift`` with
``bc_cmd_valid``, since the top's command register changes them only with a command, the halo with
``bc_halo_valid`` and the beat with ``bc_beat_valid``. Synthesis gives each group a clock gate, so
these 526 flops take few clock edges. ``bc_gain`` is captured with
``DECODE``; ``bc_weights`` and ``bc_shift`` are read throughout a
``BLEND`` pass and must stay stable during it. ``BLEND`` 2 and ``RECON`` 2 read the tile's own two
level-3 words from the bank and take only the 20 border pixels from the halo broadcast, which the
tile captures whenever ``bc_halo_valid`` is high.

Stall
-----

Every request passes from the tile's output register (O) to a tile-side register at the top (T) and
then into a four-entry queue on the bank side (Q). A push writes the entry that the write pointer
selects, straight from T, and the head is read through a mux from the entry that the read pointer
selects; the entries are the bank-side request registers. In
each cycle each bank's arbiter grants one request: the lowest slot among the tile queues' heads, or
the output port's head if no tile requests that bank. A bank raises its conflict flag when two or more
tile heads request it. The stall decision register D takes, at the next edge, the OR of the sixteen
conflict flags and of a backlog flag for every tile queue holding two or more entries.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - n
     - the queue heads hold the requests; each bank grants one and flags a conflict
   * - n + 1
     - D holds the decision
   * - n + 2
     - every tile's stall register S, and the top's copies of it, hold the decision
   * - n + 3
     - the clock gates, enabled by not S, stop the tiles and the top's tile-facing registers

The tiles, the sequencer, the broadcast root, the input broadcast register, the credit counters and
the T registers form the frozen domain: they are clocked through ``pyr_icg`` gates whose enable is
low while S is high, so all of them miss the same edges. A T register is pushed into its queue once,
at the edge after it was loaded. Queues keep being served while the stall is held, one request a bank
a cycle in slot order. D falls when no bank conflicts and no queue holds two entries, and the release
takes the same three cycles. A queue receives at most three requests after its head loses, so four
entries are enough. Read data goes from the bank through a return register into a four-entry return
queue for each port, whose head is the tile's ``rsp_data``; it is popped at the frozen domain's
enabled edges. Four entries are needed because a tile has at most four reads outstanding, and all
four can return while the tile is frozen. The crossbar model check confirms both depths and shows
three entries overflowing in each.

The stall stops the tiles' bank writes at their source, not at the banks. From the edge that starts
n + 3 no tile issues a request and no T register is loaded. The last request to enter a queue is
pushed at that edge, from a T register loaded at the edge before, and none enters until the release
has reached the gates. The bank writes that go on are those already queued: each bank still takes
one request a cycle, so the losing head and the up to three requests behind it in each queue are
written while the stall is held. Only the tiles write the banks, and the output unit's reads are
served as before.

.. list-table::
   :header-rows: 1

   * - bank traffic while S is high
     - from the edge that starts n + 3
   * - writes and reads issued by a tile
     - stopped in the tile's output register, which holds its request
   * - requests in T registers
     - none loaded, none pushed again
   * - requests in the bank-side queues
     - served, one a bank a cycle in slot order, writes included
   * - output unit reads
     - served when no tile queue head asks for the bank
   * - read data for a tile
     - kept in its return queue until the tile's next enabled edge

Clocks, resets and test
-----------------------

``clk`` enters at the inner corner of the L. ``ring_clk`` serves only the ring node and registers.
Each reset passes through a two-flop synchronizer with asynchronous clear (``pyr_sync``), whose
output resets the logic synchronously and is bypassed by ``test_mode``. Every pipeline flop sits
behind a ``pyr_icg`` clock gate whose test enable is ``scan_en``. Scan is full: flops become scan flops
after the floorplan and chains are stitched by placement, each chain in one clock domain, with no
chain ending on a synchronizer's first stage. A tile has four chains; the top's chains 0 to 15 each
join three tile chains and part of the top's own ``clk`` flops, and chain 16 holds the ring's flops.

Cycle budget
------------

A tile decodes a block in 16 / ``LANES`` cycles, so decode takes 519 cycles at ``LANES`` = 2 when the
input keeps up, and up to 660 when twelve incompressible tiles of 55 beats share the input at one
beat a cycle. The other passes of a frame take 1,133 cycles in a tile without stalls:

.. list-table::
   :header-rows: 1

   * - pass
     - reduce 0
     - blend 0
     - reduce 1
     - blend 1
     - reduce 2
     - blend 2
     - blend 3
     - total
   * - cycles
     - 274
     - 535
     - 79
     - 145
     - 30
     - 48
     - 22
     - 1,133

The pixel work alone is 1,016 cycles; the rest is read latency at the start of each pass and the
pipeline's drain. With the sequencer's wait for ``done`` and an idle crossbar after each pass and the
halo pass, a frame interval comes to at most about 1,900 cycles before stalls, which leaves about 200
of the 2,100 for stalls. The workload run measures the figure (``frame_cycles``), and the bench's
super-block tail (``superblock_tail_cycles``, about 3,600 cycles) is the collapse and the 1,536 output
beats.

``LANES`` is 2. At the first synthesis a tile came to 15,781 cells with one lane, 19,263 with two and
24,522 with three. Two lanes come nearest the plan's 24,000 of the accepted values, since three lanes
are accepted only with a shown cycle figure and decode is input-bound there.

Floorplan
---------

The tile's core is its standard-cell area with every flop counted as a scan flop, divided by the
starting utilization of 58%. Its shape makes each leg of the top square, since three tile widths and
two channels equal two tile heights and one channel, with no channel wider than 12 um. The floorplan
solves these two rules for the tile's width, rounds the core to the site grid (0.054 um) and the row
grid (0.270 um), and widens it a site at a time until its rows hold the area. The tile's ports lie on
its south and west edges, within 75% of each edge from the south-west corner, so one view serves
both legs: the north-west leg faces the corner with its south edge and the south-east leg with its
west edge. Signals route on M2 to M5, and the tile's grid has rails on M1 and M2 and straps on M5,
which are its supply pins.

Each channel is the longest step of the site or row grid, up to 12 um, that puts the next tile's pins
on their routing tracks (0.048 um on M4 and M5). Between the tiles of a row that is 11.934 um on the
site grid, a tile step of 75.600 um. Between the rows it is 10.800 um on the row grid, since 11.880
um put the second row's pins half an M4 track off, where the router could not reach them
(``runs/route-top.rst``, run 5). The legs stand in from
the core's west and south edges by the same rule (11.664 and 10.800 um), so the tiles' pins that
face those edges have a channel of their own, and the die is square on the wider side of the core,
2.160 um beyond it. The two channels lie on different grids, so a leg is 1.026 um wider than it is
tall.

The frozen figures are those of the signed-off layouts of commit 5daa153, measured from their DEFs
(``runs/layout-5daa153.txt``). The tile's cell area is the figure that its floorplan stage printed,
and the project's utilization check reads 58.0% on it (``runs/signoff-first.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - frozen layout
   * - tile cells, flops as scan flops
     -
     - 3,644.0 um2
   * - tile core
     - cells / 0.58 = 6,282.8 um2, legs square
     - 62.586 x 100.440 um (1,159 sites by 372 rows), 6,286.1 um2, 58.0% used
   * - tile die
     - core and 0.540 um on each side
     - 63.666 x 101.520 um, 6,463.37 um2
   * - channel between the tiles of a row
     - at most 12 um, pins on the M5 tracks
     - 11.934 um
   * - channel between the rows of a leg
     - at most 12 um, pins on the M4 tracks
     - 10.800 um
   * - leg
     - three tiles and two channels by two tiles and one channel
     - 214.866 x 213.840 um
   * - legs in from the core's west and south edges
     - at most 12 um, pins on the tracks
     - 11.664 um and 10.800 um
   * - top core, the rows of the L
     - two legs and a channel each way
     - (2.160, 2.160) to (455.490, 451.440)
   * - top die
     - the core's wider side and 2.160 um on each side
     - 457.650 um square, 209,443.5 um2
   * - notch
     - north-east of the legs' inner edges
     - (240.624, 237.600) to (457.650, 457.650), 217.026 x 220.050 um
   * - bank block
     - two rows of four pairs, in from the core as the legs are
     - (13.824, 12.960) to (196.108, 181.200), 182.284 x 168.240 um
   * - channel inside a bank pair
     - at most 12 um on the site grid
     - 11.954 um

The north-west leg stands from (13.824, 237.600) to (228.690, 451.440) and the south-east leg from
(240.624, 12.960) to (455.490, 226.800), and the notch north-east of them is left to the
motion-estimation engine. Each leg holds six tiles in two rows of three. Group 0 is the row of the
north-west leg next to the corner and group 2 the south row of the south-east leg, with slot 0 of
each row nearest the bank quarter. The sixteen banks (16.720 x 84.000 um each) stand in the
south-west quadrant in two rows of four pairs, the north row for groups 0 and 1 and the south row for
groups 3 and 2, from west to east. In each pair the west bank is mirrored, so both face the channel
between them, which holds that pair's bank-side queues and arbiters. Pairs stand 0.236 um apart and
the rows 0.240 um. The stall decision register is placed at the centre of the bank block, and the
sequencer, the broadcast root and the clock entry at the inner corner of the L. The input pins lie
on the south edge between the banks and the south-east leg, the output pins on the west edge
between the banks and the north-west leg, and the ring pins on the notch's edges. The notch is
closed to cells and to M1 to M7, and the top's M8 and M9 power straps cross it. The integration
reference (Chancel-PYR integration) gives the pins and corners that the chip sees.

Clocking
--------

``clk`` enters at the inner corner and its tree is balanced to the tiles' own insertion delay, so
every flop of ``clk`` in the hierarchy lies within 100 ps. The banks' clock pins are taken off the
tree builder's macro tree and hung on the register tree, since a separate macro tree clocked the
banks far earlier than the flops. ``ring_clk`` serves only the ring node, its registers and the
synchronizers on the ring side. Every pipeline flop of ``clk`` is clocked through a ``pyr_icg`` gate:
in a tile one gate for each register group, with the stall carried on every gate's enable, and at
the top one gate for each frozen-domain register group, enabled by the top's own copy of the stall
register.

The stall decision register's only load is the wire to each tile's stall register and to the top's
copies; from the centre of the bank block the farthest tile is about 370 um away along the legs.
Each tile registers every broadcast input at its edge, so the broadcast root's wires also end on
flops.

Power
-----

The 3% static drop of each rail is shared, 1% inside a tile and 2% in the top's grid, since the
drops add. The sign-off configuration adds 5 mW to each bank's power beyond the 3.1 mW of its
Liberty view. The tile's grid ends on M5, and the top joins the tiles and banks through M6 and M7
from its M8 and M9 mesh, whose M9 straps are the block's supply pins. Sign-off holds every M9 strap
at the supply, so the chip's bumps add a drop of their own (Chancel-PYR integration, Power).

Size
----

At the first complete synthesis a tile has about 20,000 cells and 5,500 flops. The top's own logic
has about 49,000 cells, of which about 21,000 are flops, against the plan's 18,000. Most of it is the
crossbar's storage: for each of the twelve tile ports a tile-side register, a four-entry request
queue, a return register and a four-entry return queue, at 139 or 128 bits an entry. The crossbar
model check shows that three entries overflow in either queue, so the depths stand. The top is
within the sign-off ceiling of 1.5 times its limit of 36,000 cells, but not within the plan's
estimate, and this is listed as an open finding of the design review.

RTL freeze
----------

The RTL is frozen at commit 750e806, the RTL of the routed layouts of both levels that passed their
first whole sign-off runs (at 6636b8b and 5daa153). Since then the sign-off command's coverage check runs in CI with the
bench, and a change to ``rtl/`` needs a reason from a report, a review finding or a failing test,
named in its commit message.
