Placement at commit b3536d7
===========================

Both levels were synthesized and placed from a clean export of commit b3536d7, with 8 threads. The
tile's die came out at 62.046 x 99.090 um, so the legs of the top are 210.114 x 210.060 um and the
die is 436.536 um square. Timing is at the slow corner with ideal clocks, in functional mode
(``test_mode`` and ``scan_en`` held at 0).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - cell area (um2)
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - ``pyr_tile``
     - 21,994
     - 3,660
     - +11.2
     - 0
     - -8.7
     - 0
   * - ``chancel_pyr``
     - 119,922
     - 16,488
     - -102.5
     - -395
     - -5.1
     - 0

The tile meets the placement goal of -47 ps, and its floorplan check passes. Its worst path runs
from the control unit's cycle counter ``u_control.cy[2]`` to ``u_reduce.history[4][15]``. The stall
paths have over 500 ps to spare: the port ``stall`` to the stall register at 536 ps, and the stall
register to the clock gates' enables at 519 ps.

The top misses the goal by 56 ps, on two paths whose causes lie in the RTL.

Broadcast of ``bc_shift``
-------------------------

The broadcast root drives ``bc_shift`` to all twelve tiles from one register. Tile 3, in the far
row of the north-west leg, gets it 504 ps after the clock, and the tile's view asks for it 513 ps
before the next edge::

  Startpoint: u_broadcast.u_command.q[0]$_DFF_P_
  Endpoint: g_tile[3].u_tile (rising edge-triggered flip-flop clocked by clk)
     2    2.4   67.0   67.0 ^ u_broadcast.u_command.q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...                     (fifteen wire buffers)
                 9.8  504.3 v g_tile[3].u_tile/bc_shift[0] (pyr_tile)
              -513.2  401.8   library setup time
                     -102.5   slack (VIOLATED)

Inside the tile ``bc_shift`` reaches the weight index (``abs(d) >> SHIFT[k]``) with no register on
the way. The tile's own constraints allow its inputs 290 ps outside, but the top takes over 400 ps
to reach the far tiles. ``bc_shift`` and ``bc_cmd`` change only with a command, so a register at the
tile's input, or a second broadcast register for each leg, would remove the path. Tile 8 misses by
27 ps on ``bc_cmd[3]`` for the same reason.

Output handshake
----------------

``out_ready`` arrives 425 ps after the clock on the west edge and passes through three full adders
of the output buffer's count before ``u_output.u_buffer.count[2]``, which misses by 22 ps. Computing
the count plus and minus one ahead and letting ``out_ready`` choose between them would take the
adders off the port's path.

Other reports
-------------

The stall decision reaches every tile's ``stall`` input with 276 ps to spare, and the top's copies of
the stall register with 662 ps. The copies reach the clock gates' enables with 472 ps, and the
conflict flags reach the decision register with 539 ps. Global routing ended without overflow.
Group 3, port 2, the queue of the tile farthest from its banks, is now the worst queue at -1.2 ps.

The floorplan check passes at both levels: the tile at 57.9% starting utilization, the top's 16 clock
chains with three tile chains each and chain 16 with 693 ``ring_clk`` flops, and the bank pairs with
11.954 um channels.

Pictures
--------

.. image:: pyr_tile-place.png
   :width: 300

.. image:: chancel_pyr-place.png
   :width: 600

Not checked
-----------

With the test controls free, as the flow repairs, the top reads -2,273 ps. Those paths start at
``test_mode`` and end at the ring outputs, which the functional constraints bound by the 943 ps
``clk`` to ``ring_clk`` limit less the outputs' own 2,500 ps delay, so the figure says nothing about
the design. Hold, the clock tree and routing were not run, and no DRC was counted.
