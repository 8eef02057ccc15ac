Routing of the top
==================

The top was taken from placement to a GDS in eleven runs, each with the tile's views and GDS from
the tile's own run of the same RTL and flow. Runs 1 to 6 used the RTL of commit 7277c6e, runs 7 to
11 that of commit 750e806 (the reset registered at each tile), with the constraints that hold
``test_mode`` at 0 (39a4389). Timing is in functional mode, from the flow's reports with extracted
wires unless marked as sign-off.

Hold buffers on the scan chains
-------------------------------

The first clock stage added 16,744 hold buffers, and 11,741 of them drove a scan input. The
serpentine chains cross the leaves of a 450 ps tree, which the 5% derates read as up to 90 ps of
skew between neighbours. Ordering each run of a chain by clock leaf, as in the tile, took the count
to 10,616. Most of the rest sat at the banks' inputs, since the banks need 50 ps of hold.

Global routing between the tiles
--------------------------------

Run 1 ended global routing with 109 overflowing edges, all in the channel between tiles 6 and 7 at
the south edge::

  [INFO GRT-1286] Routing has little room in the area from (291.8, 0.0) to (304.9, 26.8) um: 1668
  nets must cross its edge, and at these settings the router counts 1678 tracks across it.

The tiles' pins lie on their south and west edges. In the south row of the south-east leg (and the
west column of the north-west leg) those edges faced the die edge with 2 um to spare, so the wires
of tiles 7 and 8 could leave them only over the next tile on M6. The legs now stand 11.664 um in
from the core's west edge and 10.800 um in from its south edge, and the first global route of run 2
ended without overflow. Run 10 showed the same fault at the banks: the channel inside each pair
ended at the core's south edge, and the router sent a net of a 28 by 49 um box round 259 um of wire
out of that dead end, to a slew of 405 ps against 320. The banks now stand in from the edges as the
legs do, and run 11 routed with no net over a limit and the tightest area at 124% of what detailed
routing can fill, against 141% before.

Repair against noise
--------------------

In run 2 the repair of slew and load on the global routes added 47,622 buffers, most of them on
nets that broke no limit, and global routing then overflowed on 12,080 edges::

  [INFO RSZ-9972] Found 38018 net(s) into or over blocks that need sharper edges.
  [INFO RSZ-0038] Inserted 47622 buffers in 41359 nets.

In run 3 the same repair, called only because 78 nets broke the slew limit, had not ended after
14 minutes and was stopped. The repair now holds every net that keeps its limits, and mended
those 48 nets with 119 buffers in 6 s.

Clocks of the banks
-------------------

Hung on the nearest leaf net of registers, the banks of group 3 shared one leaf with four others,
at the end of up to 110 um of wire::

  295.7 ^ clkbuf_leaf_94_clk/Y (BUFx12f_ASAP7_75t_L)
  550.8 ^ g_group[3].u_group.g_bank[0].u_bank.u_ram/clk (fakeram_256x128)

The banks were clocked up to 255 ps after the leaf, and hold repair at the clock stage took 22,037
buffers. Each bank now has a buffer of its own beside it, fed like a sibling of a leaf buffer, which
took the clock stage to 3,329 hold buffers and +0.2 ps of setup. With the nearest sibling alone, the
far banks of groups 2 and 3 were still clocked 120 ps after their return registers, and run 7 missed
setup at sign-off by 88.5 ps on ``g_group[3].u_group.g_bank[1]`` to ``u_return.q[55]``. Each bank now
takes, of the six nearest siblings, the one that clocks it nearest the median register arrival. In
run 11 that median is 436 ps, the banks of groups 0 and 1 come within 17 ps of it, and those of
groups 2 and 3, whose nearest leaf of registers lies 59 to 121 um away, within 37 ps.

Faults that only routing showed
-------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - fault
     - change
   * - 4
     - 5 overflowing edges at the mouth of group 2's bank pair channel
     - global placement keeps out of the bank pair channels
   * - 5
     - no access to 2,472 pins of the second row of tiles, half an M4 track off
     - 10.800 um between the rows of tiles, in place of 11.880
   * - 6
     - 83 router markers: 36 between the 1.6 um VDD and VSS straps on M8 and M9, 0.4 um apart where
       the LEF asks 1.0 um, and 47 at the notch's ring pins, off the M4 and M5 tracks
     - straps 1.04 um apart with their centres on the tracks, ring pins moved onto the tracks
   * - 7
     - 7 router markers: 6 on M4 between bank pairs that stood 0.02 um apart, and one between
       ``ring_out_data[14]`` and a VDD strap on M5
     - bank pairs 0.236 um apart, ring outputs kept 0.272 um clear of the M5 straps

Equivalence and the eco stage
-----------------------------

Run 8 met setup at sign-off, but its tiles came from a tile netlist that was not equal to its RTL,
and its own chains were ordered by the same faulty step (see the tile's routing record). From run 9
on, the step moves only repeaters that drive the chain alone. In the top's clock stage of run 11
it moved 20,905 flops, removed 83 repeaters that had driven only scan inputs, and moved 25
repeaters and 7 tile scan inputs, each of which leads to a scan output or a tile's scan input
alone; no other pin changed.

In run 9 the eco stage found six nets over the slew limit and setup at -8.2 ps on the extracted
wires. Its repair rounds rerouted the nets they touched round crowded channels, and left setup at
-272.8 ps, and at -184.0 ps with only setup repaired. The eco stage now keeps the routed database
where its round does worse, and the repair on the global routes aims 20 ps beyond setup and 10%
inside each slew and load limit, so that detailed routing rarely leaves the eco stage anything to
do. In run 11 it found nothing to repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - hold, fast (ps)
     - overflow
     - router markers
     - hold buffers
   * - 1
     - first route
     - -257.8 (clock stage)
     -
     - 109
     -
     - 10,616 (clock stage)
   * - 2
     - legs set in from the edges
     -
     -
     - 12,080
     -
     -
   * - 3
     - banks on their own buffers
     - +0.2 (clock stage)
     - +10.0 (clock stage)
     -
     -
     - 3,329 (clock stage)
   * - 6
     - first detailed route
     - -55.6
     - +8.8
     - 0
     - 83
     - 14,229
   * - 7
     - RTL 750e806, straps and pins on the tracks
     - -88.5 (sign-off)
     - +12.7
     - 0
     - 7
     - 10,905
   * - 8
     - banks clocked by arrival, pairs and ring pins apart
     - +20.8 (sign-off)
     - +13.5 (sign-off)
     - 0
     - 0
     - 10,872
   * - 9
     - chain order fixed
     - -8.2
     - +10.1
     - 0
     - 0
     - 6,887
   * - 10
     - routing repairs with margins
     - +33.7
     - +9.7
     - 0
     - 0
     - not counted
   * - 11
     - banks set in from the edges
     - +56.0 (sign-off)
     - +7.6 (sign-off)
     - 0
     - 0
     - 9,474

Run 11 is the top's hand-off. Its figures at sign-off:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +56.0 ps, ``g_group[3].u_group.g_port[2].u_port.u_tile_side.q[134]`` to ``scan_out[15]``
   * - hold slack, fast corner, functional mode
     - +7.6 ps, inside group 0's return queue
   * - removal, shift mode
     - -59.0 ps, ``rst_n`` to ``u_core_reset.u_sync.stage``, see below
   * - mean clock arrival (insertion delay)
     - 427 ps at the slow corner for ``clk``, 139 ps for ``ring_clk``
   * - clock skew, port skew, clock slew
     - 29.3 ps, 13.1 ps, 37.7 ps
   * - cells, cell area, utilization
     - 97,752, 16,169 um2, 57.3%
   * - die
     - 457.650 um square
   * - wire, vias
     - 2.38 m, 1,409,267
   * - router violations
     - 0

The tiles' clock pins are reached at 219 to 237 ps at the slow corner, and the tile's view adds
about 190 ps to its registers, so the tiles' registers are clocked within 30 ps of the median of
the top's registers. The banks are reached at 437 to 460 ps::

  [INFO CTS-0901]  Latency 238.8 - 463.0 ps, skew 224.2 ps, largest slew at a register 31.5 ps, wire 61401 um
  [INFO CTS-0901]  Latency 144.1 - 154.7 ps, skew 10.6 ps, largest slew at a register 32.4 ps, wire 2059 um

The tree builder's range for ``clk`` counts the tiles' pins without the delay inside the tiles. The
global route ended without overflow::

  [INFO GRT-9011] Tightest area (183.5, 61.6) (185.8, 63.8) um: 124% of what detailed routing can fill; 5.8% of the die is above 100%.
  Total         17644629       4267622           24.19%             0 /  0 /  0

The clock stage added 5,358 hold buffers and the route stage 4,116.

.. image:: chancel_pyr-route.png
   :width: 600

Reset removal in shift mode
---------------------------

The shift constraints give ``rst_n`` an input delay of 0 from the mean clock arrival, so sign-off
checks removal at the core reset synchronizer, whose clock comes later than that mean. The flow
repairs hold with the functional constraints, which leave ``rst_n`` out of hold, and so does not
see it. The tester holds both resets still while it shifts, as the top's crossing list states, so
the shift constraints can leave ``rst_n`` and ``ring_rst_n`` out of hold as the functional ones do.

Not checked
-----------

Run 11 also passed the sign-off command's drc (the deck on 424 of the die's 2,116 windows, with the
markers of the 16 rules that stock blocks break left out), lvs (banks as black boxes, tiles traced
to their pins), power (221 mW on the bench's workload, of which 192 mW is the banks' and tiles'
own) and ir (1.15%, 8.1 mV). Its source and logic groups and the equivalence of its routed netlist
were not run; the chain order was checked by comparing the netlists before and after it, as above.
Flat timing of the top with the tiles' netlists was not run.
