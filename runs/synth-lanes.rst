Tile size against LANES
=======================

The tile was synthesized alone at each accepted lane count, to choose ``LANES`` by cell count. Each run
took a copy of ``pyr_pkg`` in the build folder with only ``LANES`` changed, and otherwise the committed
RTL, constraints and synthesis settings of commit b3536d7 (``make lanes`` in a clean export of that
commit). Synthesis ran at the slow corner with the tile's functional constraints (943 ps).

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - clock gates
     - cell area (um2)
     - SLVT cells
     - slack by synthesis's layout estimate
   * - 1
     - 15,781
     - 4,630
     - 172
     - 2,665.5
     - 22.3%
     - -1 ps
   * - 2
     - 19,263
     - 4,870
     - 177
     - 3,107.6
     - 23.6%
     - +1 ps
   * - 3
     - 24,522
     - 5,158
     - 181
     - 3,786.8
     - 26.8%
     - -68 ps

The lines that the summary printed::

    lanes cells flops area_um2 slvt_pct
    1 15781 4630 2665.516 22.3
    2 19263 4870 3107.610 23.6
    3 24522 5158 3786.834 26.8

Each added lane costs 3,500 to 5,300 cells, while the flop count grows by only 5% a lane. Three lanes
come nearest the plan's 24,000 cells a tile, but there the latest path (``u_control.cy`` to
``u_reduce.history``) misses the clock by 68 ps before layout, and the specification accepts three
lanes only with a shown cycle figure. Cell counts are before the scan swap, which replaces flops one
for one, and before layout buffers.

Not checked: the bench ran only at the committed two lanes, so the one- and three-lane netlists were
neither simulated nor proved equal to their RTL, and none of them was laid out.
