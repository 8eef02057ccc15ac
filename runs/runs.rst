Layout runs
===========

Each row is one layout run of a level. Timing is at the slow corner in functional mode, with ideal
clocks until the clock tree is built. From the clock tree on, hold is at the fast corner, and the
figures are the sign-off command's where it ran on the final DEF. A blank cell means the stage that
gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - `place-first`_ 1
     - ``pyr_tile``
     - floorplan, stopped
     -
     -
     -
     -
     -
     -
   * - `place-first`_ 2
     - ``pyr_tile``
     - place
     - -8.5
     - -19
     - -9.9
     - 0
     -
     - 3,684
   * - `place-first`_ 2
     - ``chancel_pyr``
     - place
     - -821.3
     - -3,839,899
     - +40.1
     - 0
     -
     - 18,046
   * - `place-first`_ 3
     - ``pyr_tile``
     - place
     - +12.1
     - 0
     - -9.9
     - 0
     -
     - 3,696
   * - `place-first`_ 3
     - ``chancel_pyr``
     - place
     - -159.4
     - -6,654
     - +40.1
     - 3
     -
     - 17,357
   * - `place-b3536d7`_
     - ``pyr_tile``
     - place
     - +11.2
     - 0
     - -8.7
     - 0
     -
     - 3,660
   * - `place-b3536d7`_
     - ``chancel_pyr``
     - place
     - -102.5
     - -395
     - -5.1
     - 0
     -
     - 16,488
   * - `place-scan-tree`_
     - ``pyr_tile``
     - place
     - +13.6
     - 0
     - -8.7
     - 0
     -
     - 3,625
   * - `place-scan-tree`_
     - ``chancel_pyr``
     - place
     - -151.5
     - -2,693
     - -6.7
     - 0
     -
     - 16,265
   * - `route-tile`_ 1
     - ``pyr_tile``
     - finish
     - +28.4
     - 0
     - +5.3
     - 0
     - 0
     - 4,155
   * - `route-tile`_ 2
     - ``pyr_tile``
     - finish
     - +24.7
     - 0
     - +8.4
     - 0
     - 0
     - 4,197
   * - `route-tile`_ 3
     - ``pyr_tile``
     - finish
     - +30.0
     - 0
     - +9.3
     - 0
     - 0
     - 4,117
   * - `route-tile`_ 4
     - ``pyr_tile``
     - finish
     - +36.4
     - 0
     - +4.7
     - 0
     - 0
     - 4,076
   * - `route-tile`_ 5
     - ``pyr_tile``
     - finish
     - +35.1
     - 0
     - +6.9
     - 0
     - 0
     - 4,136
   * - `place-top-closure`_ 2
     - ``chancel_pyr``
     - place
     - -107.9
     - -1,454
     - +9.0
     - 3
     -
     - 16,867
   * - `place-top-closure`_ 4
     - ``pyr_tile``
     - place
     - +40.6
     - 0
     - -7.6
     - 0
     -
     - 3,801
   * - `place-top-closure`_ 4
     - ``chancel_pyr``
     - place
     - +49.0
     - 0
     - -2.4
     - 1,219
     -
     - 15,437
   * - `route-tile`_ 6
     - ``pyr_tile``
     - finish
     - +41.2
     - 0
     - +13.1
     - 0
     - 0
     - 4,189
   * - `route-top`_ 1
     - ``chancel_pyr``
     - global route, stopped
     - -257.8
     -
     -
     - 109
     -
     -
   * - `route-top`_ 2
     - ``chancel_pyr``
     - global route, stopped
     -
     -
     -
     - 12,080
     -
     -
   * - `route-top`_ 6
     - ``chancel_pyr``
     - route
     - -55.6
     - -1,102
     - +8.8
     - 0
     - 83
     - 17,536
   * - `route-top`_ 7
     - ``chancel_pyr``
     - finish
     - -88.5
     - -156
     - +12.7
     - 0
     - 7
     - 17,007
   * - `route-top`_ 8
     - ``chancel_pyr``
     - finish
     - +20.8
     - 0
     - +13.5
     - 0
     - 0
     - 17,070
   * - `route-tile`_ 7
     - ``pyr_tile``
     - finish
     - +50.2
     - 0
     - +12.7
     - 0
     - 0
     - 4,185
   * - `route-top`_ 9
     - ``chancel_pyr``
     - finish
     - -8.2
     - -10.9
     - +10.1
     - 0
     - 0
     - 16,693
   * - `route-top`_ 10
     - ``chancel_pyr``
     - finish
     - +33.7
     - 0
     - +9.7
     - 0
     - 0
     - 17,182
   * - `route-top`_ 11
     - ``chancel_pyr``
     - finish
     - +56.0
     - 0
     - +7.6
     - 0
     - 0
     - 16,735
   * - `signoff-first`_
     - ``pyr_tile``
     - whole sign-off
     - +50.2
     - 0
     - +12.7
     - 0
     - pass
     - 4,152
   * - `signoff-first`_
     - ``chancel_pyr``
     - whole sign-off
     - +18.1
     - 0
     - +8.2
     - 0
     - pass
     - 16,292
   * - `make-signoff`_
     - ``pyr_tile``
     - whole sign-off, release 1.0
     - +50.2
     - 0
     - +12.7
     - 0
     - pass
     - 4,152
   * - `make-signoff`_
     - ``chancel_pyr``
     - whole sign-off, release 1.0
     - +18.1
     - 0
     - +8.2
     - 0
     - pass
     - 16,292
   * - `make-signoff-1.1`_
     - ``pyr_tile``
     - whole sign-off, release 1.1
     - +44.8
     - 0
     - +12.2
     - 0
     - pass
     - 4,237
   * - `make-signoff-1.1`_
     - ``chancel_pyr``
     - whole sign-off, release 1.1
     - +9.6
     - 0
     - +9.4
     - 0
     - pass
     - 15,863
   * - `bench-edge`_
     - ``pyr_tile``
     - whole sign-off of release 1.1's layouts, new tile bench
     - +44.8
     - 0
     - +12.2
     - 0
     - pass
     - 4,237
   * - `bench-edge`_
     - ``chancel_pyr``
     - whole sign-off of release 1.1's layouts, new tile bench
     - +9.6
     - 0
     - +9.4
     - 0
     - pass
     - 15,863
   * - `tile-area`_
     - ``pyr_tile``
     - ECO stage, broadcast enables and high-effort synthesis (kept)
     - +41.1
     - 0
     - +9.0
     - 0
     - 0 router violations
     - 4,157
   * - `tile-area`_
     - ``pyr_tile``
     - ECO stage, the same with a hold margin of 21 ps (withdrawn)
     - +38.4
     - 0
     - +16.3
     - 0
     - 0 router violations
     - 4,442
   * - `tile-area`_
     - ``pyr_tile``
     - ECO stage, the same with delay cells in hold repair (withdrawn)
     - +38.6
     - 0
     - +13.5
     - 0
     - 0 router violations
     - 4,082
   * - `top-cells`_ baseline
     - ``chancel_pyr``
     - ECO stage on the tile of release 1.2 (kept)
     - +0.3
     - 0
     - +10.2
     - 6 edges before repair
     - 0 router violations
     - 16,907
   * - `top-cells`_ A
     - ``chancel_pyr``
     - clock stage, stopped
     - -94.4
     - -735
     - +10.0
     -
     -
     -
   * - `top-cells`_ B
     - ``chancel_pyr``
     - global route, stopped
     - -36.8
     - -160
     - +10.7
     - 2 edges before repair
     -
     - 15,878 at the clock stage
   * - `top-cells`_ C
     - ``chancel_pyr``
     - clock stage, stopped
     - -26.6
     - -61
     - +9.5
     -
     -
     -
   * - `make-signoff-1.2`_
     - ``pyr_tile``
     - whole sign-off, release 1.2
     - +47.4
     - 0
     - +4.2
     - 0
     - pass
     - 4,125
   * - `make-signoff-1.2`_
     - ``chancel_pyr``
     - whole sign-off, release 1.2
     - +6.6
     - 0
     - +10.0
     - 0
     - pass
     - 16,351

.. _place-first: place-first.rst
.. _place-b3536d7: place-b3536d7.rst
.. _place-scan-tree: place-scan-tree.rst
.. _route-tile: route-tile.rst
.. _place-top-closure: place-top-closure.rst
.. _route-top: route-top.rst
.. _signoff-first: signoff-first.rst
.. _make-signoff: make-signoff.rst
.. _make-signoff-1.1: make-signoff-1.1.rst
.. _bench-edge: bench-edge.rst
.. _tile-area: tile-area.rst
.. _top-cells: top-cells.rst
.. _make-signoff-1.2: make-signoff-1.2.rst
