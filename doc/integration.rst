Chancel-PYR integration
=======================

``chancel_pyr`` is delivered as one hard block with its twelve ``pyr_tile`` instances and sixteen
banks inside. Its die is a square whose north-east part, the notch, is left to the motion-estimation
engine, so the block's cells and signal wires fill an L around it. The figures below belong to the
signed-off layouts of commit 5daa153, which the flow at 082b3dd rebuilds byte for byte. Outline,
places, pins, supply pins, scan chains and the clock insertion of the timing views were measured by
``scripts/measure_layout.py`` on the files of ``build/<level>/final/``, and its output is kept as
``runs/layout-5daa153.txt``. Figures from other runs name them.

Files
-----

``make handoff`` writes these files to ``build/chancel_pyr/final/``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``chancel_pyr.gds``
     - the layout, with the kit's cells and the tile's layout merged in, and an empty cell in place
       of each bank
   * - ``chancel_pyr.lef``
     - the abstract, pins and obstructions
   * - ``chancel_pyr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``chancel_pyr.v``
     - the netlist, with the tiles and banks as instances and without tap, fill and decap cells
   * - ``chancel_pyr.spef``
     - the extracted parasitics of the top, one set of RC rules for every corner
   * - ``chancel_pyr_ss.func.sdc``, ``_ss.shift.sdc``, and the same for ``_tt`` and ``_ff``
     - the constraints of the two modes at each corner, with the port budgets as figures of the
       routed block at that corner
   * - ``chancel_pyr.func.sdc``, ``chancel_pyr.shift.sdc``
     - the constraints of the two modes as signed off, copies of ``constraints/``

The timing views are written without on-chip variation derates and without input driving cells, so
the chip applies its own. Paths that start and end inside the block, those through the banks
included, are not in the views and rest on the block's sign-off.

Outline
-------

The die is 457.650 x 457.650 um (209,443.5 um2). The notch spans from its inner corner at
(240.624, 237.600) to the die's north-east corner, 217.026 x 220.050 um (47,756.6 um2). The block
keeps its cells and its signal wires out of the notch on M1 to M7. Its M8 and M9 supply straps
cross the notch, and its clock and ring pins stand on the notch's two edges.

.. list-table::
   :header-rows: 1

   * - point
     - x (um)
     - y (um)
   * - die, south-west corner
     - 0.000
     - 0.000
   * - die, north-east corner
     - 457.650
     - 457.650
   * - notch, inner corner (the inner corner of the L)
     - 240.624
     - 237.600
   * - notch, end of its south edge on the die's east edge
     - 457.650
     - 237.600
   * - notch, end of its west edge on the die's north edge
     - 240.624
     - 457.650

The rows of cells form the L from (2.160, 2.160) to (455.490, 451.440), cut back to the notch's
edges. The north-west leg of tiles stands from (13.824, 237.600) to (228.690, 451.440) and the
south-east leg from (240.624, 12.960) to (455.490, 226.800). The banks fill the south-west corner
from (13.824, 12.960) to (196.108, 181.200). Chancel-PYR design specification derives these sizes
(section Floorplan).

The abstract (``chancel_pyr.lef``) follows the L. Its obstructions on M1 to M7 stop at the notch's
edges, the outline is one polygon on the OVERLAP layer, and the 16 M8 and 16 M9 straps that cross
the notch are shapes of the ``VDD`` and ``VSS`` pins, so a block placed in the notch can take its
supply from them. The obstruction is opened from each of the 39 pins on the notch's edges to the
notch. The layout flow's reference gives the details (section Abstracts). Note that the kit's
technology LEF has no OVERLAP layer, so a chip whose technology LEF also lacks it sees the L only in
the obstructions. ``make -f tools/checks.mk checks-lef-notch`` fails on any shape below M8 in the
notch.

Pins
----

Signal pins lie on M4 (west edges, 0.084 x 0.024 um) and M5 (south edges, 0.024 x 0.084 um). Pins
of one group are interleaved with those of the groups beside them, and the exact place of each is in
the abstract. The notch pins stand 0.100 um inside the block from the notch's edge, their centres at
y = 237.458 um on the south edge and x = 240.482 um on the west edge.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - from (um)
     - to (um)
   * - die south edge, y = 0
     - M5
     - ``in_valid``, ``in_ready``, ``in_data[255:0]``, ``rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in[16:0]``
     - x 196.428
     - x 240.588
   * - die west edge, x = 0
     - M4
     - ``out_valid``, ``out_ready``, ``out_data[127:0]``, ``irq``
     - y 181.260
     - y 204.396
   * - die west edge, x = 0
     - M4
     - ``scan_out[16:0]``
     - y 218.700
     - y 237.516
   * - notch south edge, the clock entry
     - M5
     - ``clk``
     - x 241.116
     - x 241.116
   * - notch south edge
     - M5
     - ``ring_out_valid``, ``ring_out_ready``, ``ring_out_data[15:0]``
     - x 245.436
     - x 254.268
   * - notch west edge
     - M4
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_ready``, ``ring_in_data[15:0]``
     - y 241.644
     - y 248.940
   * - top of the block
     - M9
     - ``VDD``, ``VSS`` (see Power)
     -
     -

The input stream therefore enters between the banks and the south-east leg, and the output stream
leaves between the banks and the north-west leg. The ring output pins on M5 skip the places where
the block's M5 straps reach the notch. The ports' functions and protocols are given in Chancel-PYR
interface, section Ports.

Clocks
------

``clk`` is the 943 ps core clock and ``ring_clk`` the 5 ns ring clock, asynchronous to it. ``clk``
enters at the inner corner of the L, and its tree inside the block is balanced across the block's
own flops, the tiles' flops and the banks. The timing views state the insertion delay from each pin
to the block's sinks as ``min_clock_tree_path`` and ``max_clock_tree_path``. At an input transition
of 20 ps they read, in ps:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - min, rise
     - max, rise
     - min, fall
     - max, fall
   * - ``clk``
     - SS
     - 414.3
     - 501.6
     - 426.9
     - 519.3
   * - ``clk``
     - TT
     - 313.7
     - 383.8
     - 323.3
     - 400.6
   * - ``clk``
     - FF
     - 255.6
     - 317.3
     - 264.3
     - 333.5
   * - ``ring_clk``
     - SS
     - 113.2
     - 134.9
     - 117.0
     - 137.2
   * - ``ring_clk``
     - TT
     - 85.5
     - 100.5
     - 87.3
     - 102.6
   * - ``ring_clk``
     - FF
     - 69.2
     - 80.9
     - 70.5
     - 82.9

A timing run of the routed top with its parasitics and the tile's views, one corner a session with
``clk`` driven by ``BUFx4_ASAP7_75t_R`` (``scripts/measure_insertion.tcl``, output in
``runs/clock-insertion-5daa153.txt``), put the rising edge at the sinks from 417.3 to 506.2 ps at SS
and from 255.7 to 318.0 ps at FF, within 5 ps of the views at the same input transition (19.0 and
9.7 ps). The earliest sink is inside a tile and the latest is the clock pin of a bank. For
``ring_clk`` that run reads 4 to 11 ps later than the views.

On the layouts of release 1.2 (ebb5af1, ``runs/clock-insertion-ebb5af1.txt``) the same run puts the
rising edge of ``clk`` at the sinks from 375.2 to 478.3 ps at SS and from 229.7 to 315.5 ps at FF,
with a transition of 18.8 and 9.6 ps at the first load. The earliest sink is now a register of a
request queue at SS and of the output unit at FF, and the latest a return register of bank group 0.
``ring_clk`` arrives from 142.6 to 162.5 ps at SS and from 81.7 to 92.0 ps at FF.
The outline, the pins and both abstracts are those of release 1.0 byte for byte. The other figures
of this document are release 1.0's.

The mean arrival of the rising edge at the block's own registers, which the port budgets below count
from, was 462.0 ps at SS, 348.7 ps at TT and 285.5 ps at FF for ``clk``, and 134.5, 98.4 and 78.4 ps
for ``ring_clk`` (sign-off of the top with the release bars at 7f8eaba). The chip balances the
registers that talk to the block to these arrivals. Across every flop and bank of the hierarchy,
timed flat with both levels' parasitics, ``clk`` arrives from 440.0 to 506.2 ps at SS and from 255.8
to 306.7 ps at FF, which is the 66.2 ps and 50.9 ps of spread recorded in
``runs/signoff-first.rst``.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - assertion
     - release
   * - ``rst_n``
     - ``clk``, the core
     - asynchronous and active low, with ``in_ready``, ``out_valid`` and ``irq`` falling at once
     - through a two-flop synchronizer, two ``clk`` edges
   * - ``ring_rst_n``
     - ``ring_clk``, the ring node and its registers
     - asynchronous and active low, with ``ring_in_ready`` and ``ring_out_valid`` falling at once
     - through a two-flop synchronizer, two ``ring_clk`` edges

Each release takes effect only while its own clock runs. The two resets can be applied in either
order and either alone, with the outcomes given in Chancel-PYR interface, section Resets. After the
core reset the core asks the ring for a copy of the configuration and holds ``in_ready`` low until
it has one, and the ring answers once its own reset has ended. The ring reset must not be asserted
while a copy is in progress, because the core's copy is then undefined until the next commit. At
power-up both resets are asserted together and released in either order with both clocks running.

Modes and port budgets
----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - ``ring_clk``
   * - functional (``chancel_pyr.func.sdc``)
     - 0
     - 0
     - 943 ps
     - 5,000 ps, asynchronous to ``clk``
   * - scan shift (``chancel_pyr.shift.sdc``)
     - 1
     - 1
     - 10,000 ps
     - 10,000 ps, from its own tester pin

Both modes take 28 ps of setup and 8 ps of hold uncertainty. The block was closed with every input
driven by ``BUFx4_ASAP7_75t_R`` and every output loaded with 4 fF. The chip's share of each path is
the external delay below, counted from the mean register arrival of the port's clock given under
Clocks. Every minimum is 0, so data at a pin must not change before that arrival.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - functional, in and out (ps)
     - shift, in and out (ps)
   * - ``in_valid``, ``in_data``, ``out_ready`` in and ``in_ready``, ``out_valid``, ``out_data``,
       ``irq`` out
     - ``clk``
     - 425, 380
     - 3,000, 3,000
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]`` in and ``scan_out[15:0]`` out
     - ``clk``
     - 425, 380
     - 3,000, 3,000
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready`` in and ``ring_in_ready``,
       ``ring_out_valid``, ``ring_out_data`` out
     - ``ring_clk``
     - 2,500, 2,500
     - 3,000, 3,000
   * - ``scan_in[16]`` in and ``scan_out[16]`` out
     - ``ring_clk``
     - 425, 380
     - 3,000, 3,000

The resets have no port budget. Each is bounded by a maximum delay from its pin of one period of its
own clock in functional mode (943 ps for ``rst_n``, 5,000 ps for ``ring_rst_n``) and of 10,000 ps in
shift mode, with no hold or removal check. Every number is derived in Constraints, sections Top port
budgets and Resets and crossings.

The chip reads the constraints of the corner it times (``chancel_pyr_ss.func.sdc`` and so on). They
need no helper. Each external delay there already holds the arrival of its clock at the register
nearest the mean, measured on the routed block at that corner with the hand-off SPEF, and the file
names that register and gives the arrival in a comment. An input delay adds the arrival and an
output delay takes it off, the late arrival for the maximum and the early one for the minimum. The
reset and crossing bounds ignore clock latency, so each has a bound of its own to the outputs, lower
by the late arrival of the output's clock. The worst setup and hold slack of every port agrees with
that of the copies of ``constraints/`` within 0.1 ps at every corner and in both modes
(``make -f tools/checks.mk checks-handoff-sdc``). Those copies source the sign-off command's
``sdc.tcl`` for ``at_mean_arrival``, and a chip cannot read them alone.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the block's M9 straps, 18
for each net, 1.600 um wide at a pitch of 24.960 um, running north and south from y = 2.151 to
451.449 um. The ``VDD`` straps are centred from x = 9.796 to 434.116 um and the ``VSS`` straps 2.640
um west of them, from 7.156 to 431.476 um, so the straps over the notch belong to the block. Below
them the grid has M8 straps across the whole die, M6 and M7 straps over the L, M5 straps over the
top's own rows and the banks, and rails on M1 and M2. The tiles' supply pins are their M5 straps,
which the top's M6 joins, and the banks take their M4 rails.

The sign-off configuration names no bump or feed points, so the static drop analysis feeds each net
over all 18 of its M9 pin shapes, as though every strap were held at the supply along its whole
length. The drop with the chip's own bumps has not been analysed.

The power recorded at sign-off is 221.2 mW (``runs/signoff.csv``), on the bench's ``workload`` run
with ``clk`` at 943 ps, at the typical corner and 0.70 V. The current below is that power over
0.70 V, and it flows in ``VDD`` and back in ``VSS`` alike. The split comes from the per-instance
power of the same run.

.. list-table::
   :header-rows: 1

   * - part
     - power (mW)
     - current (mA)
   * - the top's own cells
     - 28.7
     - 41.0
   * - twelve tiles, 5.223 mW each from the tile's own run
     - 62.7
     - 89.5
   * - sixteen banks, 3.1 mW each from the bank's Liberty view and 5.0 mW added by the sign-off
       configuration
     - 129.8
     - 185.5
   * - the block
     - 221.2
     - 316.0

The static drop budget of 3% of the supply is shared between the levels, 2% in the top's grid from
the M9 pins to the cells, tiles and banks, and 1% inside a tile from its M5 pins. The sign-off runs
with the release bars (7f8eaba) measured 1.15% (8.06 mV) on ``VDD`` and 1.14% (7.99 mV) on ``VSS``
at the top, and 0.15% (1.08 mV) and 0.16% (1.09 mV) in the tile, so the block's drop below its M9
pins comes to at most 1.31%. The chip's grid and bumps above M9 are outside these figures.

Release 1.2 draws less. Its whole sign-off runs on the build of ``make signoff`` from 7d15ed2
(``runs/make-signoff-1.2.rst``, ``runs/power-1.2.rst``) record 209.68 mW for the block on the same
run and corner: the top's own cells 29.96 mW (42.8 mA), twelve tiles at 4.149 mW each 49.79 mW
(71.1 mA) and the banks' stand-in 129.93 mW (185.6 mA), 299.5 mA in all. The drop there is 1.16%
(8.10 mV) on ``VDD`` and 1.15% (8.07 mV) on ``VSS`` at the top, and 0.13% (0.90 mV) and 0.14%
(0.97 mV) in the tile, at most 1.30% below the M9 pins.

Test
----

Scan is full. Every flop with a scan twin is a scan flop, and the two-flop synchronizers, which
keep their asynchronous clear, are on no chain. ``scan_en`` at 1 shifts the chains and enables every
clock gate. ``test_mode`` at 1 drives both resets straight from their pins past the synchronizers.
In test mode a reset must span two edges of its clock. Both pins must be 0 in functional use. In
shift mode the tester pulses ``clk`` and ``ring_clk`` from pins of their own at 100 MHz and holds both
resets inactive.

Chain k (0 to 15) runs from ``scan_in[k]`` through the tile chains 3k, 3k + 1 and 3k + 2 (tile chain
c is chain c mod 4 of tile c div 4) and then through its share of the top's ``clk`` flops to
``scan_out[k]``. Chain 16 holds the 693 ``ring_clk`` flops. The lengths were counted by tracing the
signed-off netlists (``chancel_pyr.v`` and ``pyr_tile.v``), and the project's scan shift check
shifted every chain intact at those lengths (``runs/signoff-first.rst``, Own checks).

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - in tile chains
     - in the top
     - output inverted
   * - 0, 4, 8, 12
     - ``clk``
     - 5,363
     - 4,100
     - 1,263
     - yes
   * - 1, 2, 5, 6, 9, 10, 13, 14
     - ``clk``
     - 5,363
     - 4,100
     - 1,263
     - no
   * - 3, 7, 11, 15
     - ``clk``
     - 5,365
     - 4,101
     - 1,264
     - no
   * - 16
     - ``ring_clk``
     - 693
     -
     - 693
     - yes

A tile has four chains of 1,366 (chain 0) and 1,367 flops, 5,467 in all, and the hierarchy holds
86,509 scan flops. On an inverted chain the bit at ``scan_out`` is the complement of the bit shifted
in. Loading the longest chain takes 5,365 shift cycles, 53.65 us at 100 MHz. The banks are on no
chain and have no test access of their own.

Configuration
-------------

The engine is configured over the register ring, as Chancel-PYR interface describes in its sections
Register ring and Configuration copy. After the resets, software writes ``FRAMES``, ``GAIN[f]``,
``SHIFT[k]`` and ``WEIGHT[k][i]`` with write packets to node 0x11, then writes ``COMMIT``. Writes
that arrive while the copy is in progress are held at the ring input. The copy is complete when
``STATUS`` reads bit 2 clear and bit 3 set, and the core takes it only between super-blocks. A core
reset requests a copy by itself, which holds the registers' present values.

The banks
---------

The sixteen banks are the kit's ``fakeram_256x128``, which stands in for the memory that the chip
will use. It has an abstract and a typical timing view and no layout, and the following rests on it:

- Every path to or from a bank was timed at SS and FF with the typical view, derated by 10% each
  way (1.10 late, 0.90 early). The top's worst setup path ends at a data pin of bank 1 of group 1,
  +18.1 ps at SS in sign-off and +7.1 ps in flat timing (``runs/signoff-first.rst``). The flat figure
  reads the hand-off SPEF, whose wires carry 3 to 13% more capacitance than sign-off's own
  extraction, and gives +18.1 ps on sign-off's (``runs/parasitics.rst``).
- The banks' clock pins were fed to meet the registers' clock arrival with the typical view's pin
  loads.
- The drc and lvs checks saw each bank as a black box of its abstract's pins and obstructions, and
  the GDS holds an empty cell in its place. The memory's own layout must be merged and checked with
  the block.
- Each bank counts 8.1 mW in the power and drop figures above (3.1 mW from its Liberty view and
  5.0 mW added), and the sixteen make 59% of the block's power. Both figures are estimates.

Open items
----------

- No block was placed in the notch and routed against the abstract's pin openings.
- The drop was analysed with ideal supplies on every M9 strap, not with the chip's bumps.
- The banks' timing, layout and power are those of the stand-in above.
- Only scan shift is constrained in test mode. Capture with ``test_mode`` at 1 has no constraints of
  its own.
- The checks that sign-off and the project's own checks left partial or undone are listed in
  ``runs/signoff-first.rst`` (Not checked). The top's own logic is well above the design
  specification's estimate, and the stall costs only time under the design's traffic (Design review,
  findings I1 and I4).
