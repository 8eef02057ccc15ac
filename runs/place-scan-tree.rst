Repair of the scan enable tree
==============================

The flow builds the ``scan_en`` tree itself, by halving the loads along the longer side of their
spread until each buffer drives 16, and holds it through timing-driven placement. At the top, the
placement of commit b3536d7 still held it through repair, and 172 pins were over the 320 ps slew
limit, all on the tree::

  Pin                                    Limit    Slew   Slack
  scan_en_tree_0_1892/A                 320.00  890.51 -570.51 (VIOLATED)
  scan_en_tree_0_1893/A                 320.00  885.77 -565.77 (VIOLATED)

The upper levels of the tree join buffers that lie up to the width of the die apart, and a BUFx4
cannot drive that wire. The placement stage now releases the tree before repair, which buffers and
sizes its long nets and leaves its grouping in place.

.. list-table::
   :header-rows: 1

   * - level
     - tree held
     - slew violations
     - setup (ps)
     - TNS (ps)
   * - ``pyr_tile``
     - yes
     - 0
     - +11.2
     - 0
   * - ``pyr_tile``
     - no
     - 0
     - +13.6
     - 0
   * - ``chancel_pyr``
     - yes
     - 172
     - -102.5
     - -395
   * - ``chancel_pyr``
     - no
     - 6
     - -151.5
     - -2,693

The six slew violations left at the top are on ``req_wdata[4]`` of tiles 6, 7 and 8, where the tile's
own output drives the top's wire with nothing to limit its slew. The top's worst paths are the
broadcast paths of the earlier record, now to tile 8 (``bc_cmd[3]``, -122 ps) and tile 3
(``bc_shift[3]``, -105 ps). The larger miss is a different placement of the same paths, not a new
cause. The floorplan check passes at both levels.

The constraints and taps of both placed levels pass the sign-off command's early run, the top with
the tile's views of all three corners. Hold, the clock tree and routing were not run.
