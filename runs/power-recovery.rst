Power and area recovery for release 1.1
=======================================

Release 1.0 spent 91.35 mW of its own at TT on ``workload`` (the sign-off power less the banks'
stand-in), 62.68 mW in the twelve tiles and 28.67 mW in the top's own cells, and placed 99,555 cells
at the top (Power and cells of release 1.0). The record named three causes:

- Timing-driven global placement at the top repaired slew and load on its own and added 35,620
  buffers, 35% of the cell area, which the later stages kept. They held 9.36 mW.
- 1,080 of the tile's 5,467 flops took every clock edge, 1.57 mW of the tile's 5.22 mW, while their
  data changed on under 9% of the edges: the broadcast input registers (539 flops), the expand
  pipeline (369) and the decode accumulator (93).
- The top clocked its tile-side registers about 50 ps (FF) after the tiles' own flops, so the tile
  outputs took 4,274 hold buffers.

The top's own power is otherwise spent in its wires: 19,006 repeater trees carry 2,167 mm of the
2,404 mm of signal wire, from the bank corner to twelve tiles that lie up to 400 um away.

Tile
----

Each trial below is a whole layout of the tile with the sign-off command's power check on it (``signoff
run --only power``, TT, ``workload``).

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - tile
     - power (mW)
     - outcome
   * - release 1.0
     - 5.223
     -
   * - broadcast payloads load with their valid, tables when they change (b4743ac)
     - 4.519
     - withdrawn, see below
   * - the same with the tables on ``bc_cmd_valid``, and the expand pipeline's stage enables (1c984f0)
     - 4.361
     - withdrawn, see below
   * - stage enables alone, clock trees of BUFx4f to BUFx12f in place of BUFx12f
     - 5.021
     - the tree grew from 282 to 350 buffers and its power from 1.24 to 1.28 mW; withdrawn
   * - stage enables and the decode accumulator's enable (d0e7e5a), kept
     - 5.066
     - flops from 2.08 to 1.69 mW, while the clock tree rose from 1.24 to 1.35 mW
   * - the above with ``repair_timing -recover_power 100`` after placement's setup repair
     - no change
     - the repair resized no cell; withdrawn

The broadcast input registers hold 0.73 mW of a tile's power and nothing else comes close. Loading
them with their valid passed every bench run and the coverage check, but the tile's mutant check then
fails with no mutant on: in ``late_reads`` of ``pyr_tile_tb`` no ``done`` follows ``ABORT``. In the
simulation of the RTL as Yosys reads it, the load enable becomes a mux around the flop, and that mux
was seen to take ``bc_cmd_valid`` one cycle later than ``cmd_valid_q``, which the same edge loads
from the same input. The bench drives the tile's inputs at the clock edge, and the flops behind the
tile's clock gate see them on either side of it. Neither a clock gate instance per group (the stall
checks count the frozen domain's gates, 610 of them) nor a mux fits that simulation, so the fix needs
a bench change and is listed in ``signoff/pending``. With it, the design's own power would fall by
10.3 mW, 11.3%.

Top
---

Each trial is a layout of the top from its floorplan. Setup is the flow's at SS after the ECO stage,
hold the flow's at FF, and cells leave out taps, end caps and fillers. The power is the top's own
from ``signoff run --only slack,electrical,clocks,power`` where it ran.

.. list-table::
   :header-rows: 1
   :widths: 40 8 8 9 9 9 17

   * - top
     - setup (ps)
     - hold (ps)
     - cells
     - hold buffers
     - own power (mW)
     - outcome
   * - release 1.0
     - +7.1
     - +7.9
     - 99,555
     - 10,999
     - 28.67
     -
   * - global placement without repair (8056753), tiles of 1.0
     - -14.3
     - +7.9
     - 95,287
     - 13,639
     -
     - setup missed after the ECO
   * - and setup repair of failing paths only once the tree stands
     -
     -
     -
     -
     -
     - stopped: global routing overflowed by 24,757 after the repair, and detailed routing had
       172,698 violations at its third iteration
   * - global placement without repair, tile clock pins two buffers later (93a4082), tiles of 1c984f0
     - +0.2
     - +0.8
     - 96,607
     - 12,191
     - 28.51
     - sign-off setup +3.3 ps, hold +2.3 ps
   * - the same, tiles of d0e7e5a (release 1.1)
     - +0.1
     - +9.8
     - 93,439
     - 12,341
     - 28.64
     - sign-off setup +9.6 ps, hold +9.4 ps
   * - the same without hold repair on the global routes
     - +2.8
     - +5.9
     - 95,054
     - 11,770
     -
     - setup repair on the global routes still added 3,545 hold buffers; withdrawn

Without its own repair, global placement leaves the long nets to placement's repair, which adds
17,869 buffers for slew, load and wire length. The top ends with 6,116 fewer cells, but its power stays within
0.2 mW of 1.0's, since the same wires switch. With the tile clock pins later, the tile-side registers
took 127 hold buffers at the clock stage in the trial of 93a4082, and the broadcast into the tiles had +165 ps at global
route. Hold buffers moved to the bank pins (1,911 at the clock stage, a bank asks 50 ps of hold) and
the request queues, and the route stage adds about 6,000 more on the global routes' estimate.

Result
------

Release 1.1 takes the tile with the expand and accumulator enables and the top with global placement
without repair and the later tile clocks. Its ``make signoff`` (a clean clone of fa99e1d) and the
power record of 1.1 give, against 1.0:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - tile power
     - 5.223 mW
     - 5.066 mW
   * - top's own power
     - 28.67 mW
     - 28.64 mW
   * - design's own power
     - 91.35 mW
     - 89.43 mW (-2.1%, target -10%)
   * - top's placed cells
     - 99,555
     - 93,439 (target 80,000)
   * - top's hold buffers
     - 10,999
     - 12,341
   * - tile setup and hold at sign-off
     - +50.2 ps, +12.7 ps
     - +44.8 ps, +12.2 ps
   * - top setup and hold at sign-off
     - +18.1 ps, +8.2 ps
     - +9.6 ps, +9.4 ps

Both targets are missed and listed in ``signoff/pending``. Every other target of 1.0 is still met
(the README's table).

Not done
--------

No layer assignment was tried for the long buses: the router assigns layers by net only through a
command of its own, and the estimates already price the buses on M6 and M7. The banks' clock arrival
was not moved, since the bank pins bound setup too (+9.6 ps at sign-off). The floorplan of the bank
corner and the tiles was left as the chip holds it.
