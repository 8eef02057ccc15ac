Routing of the tile
===================

The tile was taken from placement through the clock tree, routing and the finish stages to a GDS,
in six runs with 8 threads. Runs 1 to 3 used the RTL of commit ecd692a (the tile's input register
stage), runs 4 and 5 that of commit 7277c6e and run 6 that of commit 750e806 (the reset registered
at the tile's edge), with the constraints that hold ``test_mode`` at 0 (39a4389). Slack comes from the sign-off command's placement,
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

Hold margin
-----------

Run 4 passed every check run, but sign-off read fast-corner hold at +4.7 ps where the flow read
+7.7 ps. Flat timing of the top reads hold inside a block 4 to 6 ps worse again, so the margin of
hold repair was raised from 10 to 15 ps. Run 5 then reads +6.9 ps at sign-off, for 770 more hold
buffers, and run 6, on the new RTL, +13.1 ps.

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
     - pass

Run 6 is the tile's hand-off, and its views are those the top's run 8 used. Its figures at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +41.2 ps, from ``u_control.cy[3]`` to ``u_control.row_quotients[9]``
   * - hold slack, fast corner
     - +13.1 ps, from ``u_decode.u_store.left[15][15]`` to ``left[1][10]``
   * - mean clock arrival (insertion delay)
     - 190 ps slow, 141 ps typical, 114 ps fast
   * - clock skew, port skew
     - 25.9 ps, 12.3 ps
   * - clock slew at the registers
     - 30.7 ps
   * - cells, cell area, utilization
     - 25,311, 4,156 um2, 66.6%
   * - wire, vias
     - 150.9 mm, 259,380
   * - router violations
     - 0

The tree builder reported::

  [INFO CTS-0901]  Latency 194.7 - 221.3 ps, skew 26.6 ps, largest slew at a register 45.1 ps, wire 10743 um

Global routing ended without overflow after 120 gcell edges of the first routes were short of
tracks, tightest along the west edge, where half of the pins come in::

  [INFO GRT-9011] Tightest area (0.0, 45.6) (2.3, 47.9) um: 114% of what detailed routing can fill; 0.9% of the die is above 100%.
  Total           887745        260143           29.30%             0 /  0 /  0

Detailed routing ended with no violation, and the kit's LEF states no antenna rules, so the
antenna check found nothing. Signals use M2 to M5 (27.0, 51.0, 42.1 and 30.9 mm).

.. image:: pyr_tile-route.png
   :width: 300

Not checked
-----------

The sign-off command's drc, lvs, power, ir and logic groups were not run on the tile, nor the
equivalence of the routed netlist with the RTL. The views were written from run 6's database, but
whether the top's flat timing agrees with them was not checked.
