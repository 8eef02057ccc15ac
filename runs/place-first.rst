First placement of both levels
==============================

The RTL at commit 26b3e21 was synthesized and placed at both levels with the layout flow as it
stood then, in three runs. Timing is at the slow corner with ideal clocks, after placement.

Tile pins
---------

The first run of the tile stopped in the floorplan::

  cell area 3510.9 um2, core 61.344 x 98.820 um, die 62.424 x 99.900 um
  Error: floorplan.tcl, 41 831 pins need 47.9 um of each edge, beyond the corner's reach

The flow gave each edge the same share of the 831 ports, at two M5 or M4 tracks apiece with 20%
to spare. The south edge of a 62 um tile cannot take that within 75% of its length from the
south-west corner. The south edge now takes as many ports as fit within that reach, and the west
edge, which is 100 um long, takes the rest (about 49 um of it).

Top timing
----------

With the tile placed, the top placed without error. Its worst functional path (``test_mode`` and
``scan_en`` held at 0) missed by 821 ps. The path runs inside the bank-side queue of group 3, port 2,
from the queue's count through the head-load decode to the head register. Of its 1,696 ps, about
600 ps are strings of wire buffers, because the queue sits between tile 11 (x = 374 um) and the
group's banks (x = 2 to 93 um)::

  g_group[3].u_group.g_port[2].u_port.u_queue.g_entry[0].u_entry.q[128]$_DFF_P_/CLK
  ...
     1   8.8   69.7 1317.9 ^ _110674_/Y (AO32x2_ASAP7_75t_SL)
     ...                     (six wire buffers, 370 ps)
                     1695.7   data arrival time
                     -821.3   slack (VIOLATED)

The placement stage then had no setup repair of its own, only the design rules. A setup repair
after them was added. The scan chains also ended on a tile chain, so ``scan_out[12]`` was driven from
tile 8 across the die and missed by 189 ps even in functional mode. Each top chain now starts with
half of its share of the top's flops and ends with the other half, so both scan ports meet a flop
of the top near the bank quarter.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tile setup (ps)
     - top setup, functional (ps)
     - top TNS (ps)
     - top overflow
   * - 1
     - first run
     - not reached
     - not reached
     -
     -
   * - 2
     - pins shared by reach
     - -8.5
     - -821.3
     - -3,839,899
     - 0
   * - 3
     - setup repair, chain order
     - +12.1
     - -159.4
     - -6,654
     - 3

After run 3 the worst paths at the top were still in group 3's port queues (port 2 at -159 ps,
port 1 at -88 ps), the two tiles farthest from their banks. Group 2, in the same bank row, reached
0 ps on port 2. This is a cause in the RTL: the head register of each bank-side queue loads from
``push_data``, which comes straight from the tile-side register near the tile, through the head's
input mux, whose select is decoded from ``count`` and drives all 139 bits. For the far tiles that
wire is about 330 um long.

Not checked
-----------

Timing with the test controls free, as the flow repairs it, was -2,263 ps in run 3. That figure
comes from paths that start at ``test_mode`` (an input on ``clk``) and end at the ring outputs, which
the functional constraints bound by the 943 ps ``clk`` to ``ring_clk`` limit less their own 2,500 ps
output delay. Hold, the clock tree and routing were not run.
