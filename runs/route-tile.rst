Routing of the tile
===================

The tile was taken from placement through the clock tree, routing and the finish stages to a GDS,
in seven runs with 8 threads. Runs 1 to 3 used the RTL of commit ecd692a (the tile's input register
stage), runs 4 and 5 that of commit 7277c6e and runs 6 and 7 that of commit 750e806 (the reset
registered at the tile's edge), with the constraints that hold ``test_mode`` at 0 (39a4389). Slack comes from the sign-off command's placement,
grid, routing, slack, electrical and clocks checks on the final DEF where they were run, and from
the flow's own reports with extracted wires where marked. Hold buffers are those that all stages
inserted, and cell area is the flow's, taps included.

Supplies and port buffers
-------------------------

The first routed tile met timing but failed two sign-off checks::

  FAIL  grid         6 of 7 items passed
          fail pins: 1078 supply pins are on no net of their kind: scan_en_tree_0_0/VDD, ...
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 9 ports meet logic with no buffer or pad between: bc_beat_valid, ...

Every cell added after the grid (the ``scan_en`` tree, the clock tree, repair and hold buffers) had
its supply pins unconnected, so each stage now ties them when it saves its database. The input
register stage took the buffers that repair had left at most ports, so the placement now puts a
buffer on every port before it repairs. Both checks pass from run 2 on.

Hold buffers on the scan chains
-------------------------------

After the tree, hold repair at the fast corner added 3,320 buffers, 7% of the cell area. Of the
3,183 hold cells in run 2's routed netlist, 1,896 drove a scan input. The chains were stitched by
location before the tree, so neighbours in a chain often sit under different leaves, and the 5%
derates on a tree of 200 ps read as up to 50 ps of skew between them. The clock stage now orders the
flops of each chain by the leaf that clocks them, which took the clock stage's hold buffers from
3,320 to 1,267 (run 3), and all stages together from 3,772 to 1,508. The chains keep their flops and lengths, and the floorplan check still
traces four chains of 1,366 and 1,367 flops.

Equivalence after the chain order
---------------------------------

The sign-off command's power check runs the top's bench with the routed tile in place, and on
run 6 it read wrong pixels::

  expected 0648065a063205d2056404db044d03e9
  received 0649065a063105d2056304da044b03e8
  BENCH FAIL workload: output beat 0 (super-block 0, row 0, beat 0 of the row) differs

The equivalence check of the routed tile with its RTL failed as well, and passed on the placed
tile and on the clock stage's database before the chains were ordered. The order moved the hop
from a run's last flop to the next scan input from its first repeater on, and where that repeater
(an inverter of repair) also drove logic, the logic moved with it. The hop now moves from the first
repeater that drives nothing but the chain (8e10d8d), and the routed tile of run 7 is proved equal
to its RTL. Runs 3 to 6, and every routed top before it, carry the fault.

Hold margin
-----------

Run 4 passed every check run, but sign-off read fast-corner hold at +4.7 ps where the flow read
+7.7 ps. Flat timing of the top reads hold inside a block 4 to 6 ps worse again, so the margin of
hold repair was raised from 10 to 15 ps. Run 5 then reads +6.9 ps at sign-off, for 770 more hold
buffers, and run 7, on the new RTL, +12.7 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold, fast (ps)
     - hold buffers
     - cell area (um2)
     - sign-off
   * - 1
     - first route
     - +28.4
     - +5.3
     - 3,772
     - 4,155
     - grid and electrical fail
   * - 2
     - supplies tied, port buffers
     - +24.7
     - +8.4
     - not counted
     - 4,197
     - pass
   * - 3
     - chains ordered by clock leaf
     - +30.0 (flow)
     - +9.3 (flow)
     - 1,508
     - 4,117
     - not run
   * - 4
     - RTL 7277c6e, setup repair in functional mode
     - +36.4
     - +4.7
     - 1,467
     - 4,076
     - pass
   * - 5
     - hold margin 15 ps
     - +35.1
     - +6.9
     - 2,238
     - 4,136
     - pass
   * - 6
     - RTL 750e806
     - +41.2
     - +13.1
     - 2,812
     - 4,189
     - pass, but not equal to the RTL
   * - 7
     - hops moved only where they serve the chain alone, routing repairs with margins
     - +50.2
     - +12.7
     - 2,843
     - 4,185
     - pass, equal to the RTL

Run 7 is the tile's hand-off, and its views are those of the top's last run. Its figures at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +50.2 ps, from ``u_expand.g_blend[0].weight_q[2]`` to ``product_q[23]``
   * - hold slack, fast corner
     - +12.7 ps, from ``u_store.g_word[11].word_q[22]`` to ``u_store.g_word[9].word_q[39]``
   * - mean clock arrival (insertion delay)
     - 190 ps slow, 141 ps typical, 114 ps fast
   * - clock skew, port skew
     - 25.2 ps, 13.0 ps
   * - clock slew at the registers
     - 30.4 ps
   * - cells, cell area, utilization
     - 25,282, 4,152 um2, 66.6%
   * - wire, vias
     - 150.4 mm, 257,207
   * - power on the bench's workload, static drop
     - 5.22 mW, 0.16% (1.1 mV)
   * - router violations
     - 0

The tree builder reported::

  [INFO CTS-0901]  Latency 194.7 - 221.3 ps, skew 26.6 ps, largest slew at a register 45.1 ps, wire 10743 um

Global routing ended without overflow after 116 gcell edges of the first routes were short of
tracks, tightest along the west edge, where half of the pins come in::

  [INFO GRT-9011] Tightest area (0.0, 46.7) (2.3, 49.0) um: 115% of what detailed routing can fill; 0.9% of the die is above 100%.
  Total           887791        259120           29.19%             0 /  0 /  0

Detailed routing ended with no violation, and the kit's LEF states no antenna rules, so the
antenna check found nothing. Signals use M2 to M5 (26.4, 51.1, 42.1 and 30.8 mm).

.. image:: pyr_tile-route.png
   :width: 300

Not checked
-----------

Run 7 passed every check of the sign-off command's layout and timing groups and its drc and lvs
(the deck on 36 of the die's 77 windows, with the markers of the 9 rules that stock blocks break
left out). The source and logic groups were not run on it. Flat timing of the top with the tile's
netlist was not run, so the views were not held against it.
