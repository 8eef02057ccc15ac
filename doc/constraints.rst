Constraints
===========

Each level has one SDC file for each mode, ``constraints/<level>.<mode>.sdc``, in the units of the ASAP7
libraries (ps and fF). The functional file of a level is also the one that synthesis and layout read.
Port budgets count from the mean clock arrival at the level's registers, which sign-off's
``at_mean_arrival`` helper supplies once the clock tree is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period
     - uncertainty, setup and hold
     - levels
   * - func
     - ``clk``
     - 943 ps (1.06 GHz at SS, 0.63 V, 100 C)
     - 28 ps and 8 ps
     - both
   * - func
     - ``ring_clk``
     - 5,000 ps (200 MHz), asynchronous to ``clk``
     - 28 ps and 8 ps
     - top
   * - shift
     - ``clk``, ``ring_clk``
     - 10,000 ps (100 MHz scan shift), one tester pin each
     - 28 ps and 8 ps
     - both (``ring_clk`` at the top)

The uncertainties are the specification's limits. Hold is timed at the fast corner as well as at the
slow one.

On-chip variation
-----------------

Every cell and net delay is derated by 5%, late by 1.05 and early by 0.95. The banks
(``fakeram_256x128``) have a typical Liberty view only, so their cell delays take 10% each way (1.10
and 0.90) to stand for the slow and fast corners.

Modes and test controls
-----------------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - what is timed
   * - func
     - 0
     - 0
     - the functional paths, with the reset synchronizers in use
   * - shift
     - 1
     - 1
     - the scan chains, with the resets driven straight from the pins

Both controls are set by case analysis. Two Tcl variables change the functional files for layout, and
sign-off reads the files with neither set.

.. list-table::
   :header-rows: 1

   * - variable
     - effect
     - user
   * - ``test_controls_free``
     - leaves ``test_mode`` and ``scan_en`` untied, so that the shift paths get hold repair and
       ``scan_en`` gets a timed buffer tree
     - every layout stage
   * - ``timing_view``
     - leaves out the input drivers, since the writer of a block's timing view would add the driver's
       delay to every arc
     - the tile's timing views

Drivers and loads
-----------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and every output drives 4 fF.
This is the specification's port limit for the top, and the tile takes the same: its inputs come from
the top's repeaters, and its outputs see the input of one repeater (0.5 fF to 2.3 fF) and the first
15 um or so of M6 route (0.16 fF/um).

Top port budgets
----------------

The budgets are the specification's limits for the top. The minimum delays are 0 for every port.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, func
     - output delay, func
     - shift, both ways
   * - ``in_valid``, ``in_data``, ``out_ready``; ``in_ready``, ``out_valid``, ``out_data``, ``irq``
     - ``clk``
     - 425 ps
     - 380 ps
     - 3,000 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_ready``; ``ring_in_ready``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 2,500 ps
     - 2,500 ps
     - 3,000 ps
   * - ``test_mode``, ``scan_en``, ``scan_in[15:0]``; ``scan_out[15:0]``
     - ``clk``
     - 425 ps
     - 380 ps
     - 3,000 ps
   * - ``scan_in[16]``; ``scan_out[16]``
     - ``ring_clk``
     - 425 ps
     - 380 ps
     - 3,000 ps

The stream ports allow for a fabric port across the die, and the ring gets half its period on each
side. In shift mode 30% of the period lies outside the block on each side. Chain 16 holds the ring's
flops, so its pins belong to ``ring_clk``.

Resets and crossings
--------------------

Both resets assert asynchronously and have no input delay in functional mode. A maximum delay of one
period of their own clock, 943 ps from ``rst_n`` and 5,000 ps from ``ring_rst_n``, bounds the path to
the synchronizer clears and to the port gates that drop ``in_ready``, ``out_valid``, ``irq``,
``ring_in_ready`` and ``ring_out_valid``. Their hold checks are false paths. In shift mode
``test_mode`` routes the resets straight from the pins past their synchronizers, and the tester holds
both still while it shifts. They keep no input delay there either: each release is bounded by one
shift period (10,000 ps), and removal and hold are false paths. With an input delay of 0 from the
mean clock arrival, the core reset synchronizer, clocked later than that mean, missed removal by
59 ps at the slow corner.

Every path between ``clk`` and ``ring_clk`` passes a two-flop synchronizer (the commit handshake, the
status flags) or is held stable while a synchronized request loads it (the configuration copy). These
paths are bounded in both directions by 943 ps, the shorter of the two periods, with clock latency
ignored, so that no bit of a crossing word arrives a cycle after the others. Hold between the two
clocks is a false path. The same bounds hold in shift mode, where the two clock pins have no fixed
phase either.

Tile port budgets
-----------------

The tile is timed alone, so the top's paths to and from its pins become its port budgets. The
broadcast root and the core reset synchronizer sit at the inner corner and the stall decision at the
centre of the bank block, at most 370 um (Manhattan) from the far tile of the south-east leg. The
tile-side crossbar registers and their return queues lie along the corner's north and east sides, up
to 400 um from a tile's pins. The longer distance sets both budgets.

The top routes these nets on M6 and M7, whose resistance and capacitance in the platform's RC figures
average 12.2 ohm/um and 0.162 fF/um. Repeated with ``BUFx12f_ASAP7_75t_L`` every 150 um, a section
takes 38 ps in the buffer and 20 ps in the wire at the slow corner, which is 0.385 ps/um, or 0.40
ps/um with the 5% late derate. 400 um then take 160 ps.

Every register of ``clk`` lies within the specification's 100 ps window across the hierarchy, and the
top's tree is balanced to the tile's insertion delay. A top register is therefore taken up to 50 ps
from the tile's mean arrival.

.. list-table::
   :header-rows: 1

   * - input path, from a top register to a tile pin
     - ps
   * - clock to output of the launching scan flop (SDFHx2 LVT at SS, derated)
     - 85
   * - 400 um of repeated route
     - 160
   * - clock offset of the launching register
     - 50
   * - input delay, rounded up
     - 300

.. list-table::
   :header-rows: 1

   * - output path, from a tile pin to a top register
     - ps
   * - 400 um of repeated route
     - 160
   * - setup of the capturing scan flop at SS
     - 45
   * - clock offset of the capturing register
     - 50
   * - output delay, rounded up
     - 260

The tile keeps 943 - 300 - 28 = 615 ps from an input to its first register, and 943 - 260 - 28 =
655 ps from a register to an output. The minimum delays are 0. Hold across the boundary is repaired
at the top, which sees the tile's hold requirements in its fast timing view and times the whole in
its flat run. In shift mode the tile takes 30% of the period on each side, as the top does.
