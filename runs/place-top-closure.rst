Top placement after the RTL timing fixes
========================================

The top was placed four times in a scratch checkout after the tile's input registers (ecd692a),
the output skid register and pointer-written queues (6ac5518, 250a51f, a662e2b), each time with the
tile placed from the same RTL. Timing is at the slow corner with ideal clocks; ``func`` holds
``test_mode`` and ``scan_en`` at 0, ``free`` leaves the test controls as the flow repairs them.

Test controls
-------------

The first run, at a5357fb, read -197.1 ps in functional mode and -2,251.5 ps with the test controls
free. The repair reported that it worked on the worst end, a path from the static ``test_mode`` pin
to ``ring_in_ready``, so it left the functional paths alone::

  [INFO LPN-0116] The worst path runs from test_mode to ring_in_ready, with slack -2252.191.

The functional constraints now hold ``test_mode`` at 0 in every view and leave only ``scan_en`` free
(39a4389). The next run read -107.9 ps.

Reset and bank paths
--------------------

The remaining misses were of two kinds. The core reset synchronizer drove every synchronous reset
of the top and the tiles, and reached tile 3's ``rst_n`` 104 ps late and ``out_valid`` 70 ps late. Its
output is now registered once at each tile's edge and once for the top's own logic (750e806).

The other misses ran from a bank-side queue's read pointer through its head mux to a bank's
``wd_in`` pins, with about 600 ps of repeaters on the way::

  g_group[3].u_group.g_port[1].u_port.u_queue.read_select[1]$_SDFFE_PP0P_/CLK
     ...                     (twenty repeaters, 600 ps)
     972.9   g_group[3].u_group.g_bank[3].u_bank.u_ram/wd_in[124] (fakeram_256x128)
    -107.9   slack (VIOLATED)

The placer put the queues beside the tile-side registers, near the tiles, because each entry is
loaded from them. A trial that held each group's queues and arbiters in a region over its half of a
bank row, stretched to the facing leg, stopped in detailed placement with 283,535 sites short: the
pair channels of 12 um hold about 1,300 um2 of cells a group, against about 4,000 um2 of queue
storage (finding I1 of the design review). That trial was not kept.

Wire estimate
-------------

The flow estimated every signal wire with the kit's default, which lies near M3. The top's long
nets cross the tiles on M6 and M7, where a repeated wire is about 1.6 times faster. With the
estimate taken from M6 and M7 (3565a2e) the functional slack became +49.0 ps. This rests on the
router putting the long nets on M6 and M7, which global routing of the top must confirm; the same run
showed 1,219 overflowing global-route edges in the congestion estimate, against 3 before, and that
must be read before the top is routed.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tile func (ps)
     - top func (ps)
     - top free (ps)
     - top overflow
   * - 1
     - RTL fixes, a5357fb
     - +32.5
     - -197.1
     - -2,251.5
     - 132
   * - 2
     - ``test_mode`` held at 0
     - +32.5
     - -107.9
     - -269.5
     - 3
   * - 3
     - queues held beside the banks
     -
     - stopped
     -
     -
   * - 4
     - reset registers, M6 and M7 estimate
     - +40.6
     - +49.0
     - -81.1
     - 1,219

The ``free`` figure counts ``scan_en`` paths at the functional clock; scan shift runs at 10 ns, and
the figure serves only the flow's hold repair. Hold was -2.4 ps at the top and -7.6 ps in the tile
with ideal clocks, for the clock-tree stage to repair. Not run here: the clock tree, routing and
sign-off of the top.
