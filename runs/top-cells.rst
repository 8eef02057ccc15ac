Top cells on the tile of release 1.2
====================================

Release 1.1 placed 93,439 cells at the top against the target of 80,000 (Power and cells of release
1.1). Release 1.2 changes the tile (the broadcast input registers load on their valid, and synthesis
runs at high effort), so the top was first rebuilt on that tile with the flow of 1.1 unchanged. That
build is the baseline against which each trial below is judged. Cells come from
``scripts/cell_classes.py`` on the stage's DEF, macros and physical cells left out. Setup and hold
are the flow's figures in functional mode (SS setup, FF hold).

The baseline costs cells
------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11

   * - cells at the clock stage, by class
     - top on the 1.1 tile (rebuilt)
     - baseline (tile of 1.2)
     - trial B
     - baseline after the ECO stage
   * - logic from synthesis
     - 27,536
     - 27,499
     - 27,468
     - 27,475
   * - flops
     - 20,921
     - 20,921
     - 20,921
     - 20,921
   * - placement repair, slew and load
     - 17,871
     - 16,690
     - 17,035
     - 16,689
   * - placement repair, rebuffering
     - 10,300
     - 9,710
     - 10,315
     - 9,709
   * - clock stage, rebuffering
     - 0
     - 7,250
     - 6,865
     - 7,248
   * - hold buffers
     - 6,257
     - 5,526
     - 4,056
     - 10,540
   * - clock tree
     - 1,304
     - 1,673
     - 1,662
     - 1,673
   * - scan_en tree
     - 1,867
     - 1,566
     - 950
     - 1,566
   * - other (port buffers, ties, rebuilt logic)
     - 1,012
     - 1,015
     - 1,055
     - 1,124
   * - **total**
     - 87,068
     - 91,850
     - 90,327
     - 96,945

The top on the 1.1 tile was rebuilt from this flow to the clock stage (8 threads) and matches the
release's record there (87,096). After the clock tree it had 9 ends short of setup, by up to 62.2 ps,
and the repair closed them by sizing alone. On the tile of 1.2 the same flow left 202 ends short
after the tree, 173 of them write-data pins of the banks, by up to 118.4 ps. The repair then put in
7,901 buffers and took out 3,085, and sized 48,520 cells.

The only input that differs between the two builds is the tile's timing view, and the tree built
on it differs. The view gives the tile's clock pin a tree path of 158.1 to 187.4 ps at SS (shortest
and longest, at the smallest slew) against 176.1 to 209.1 ps for the 1.1 tile rebuilt here, about
20 ps shorter, since the tile's tree was built anew around the 37 new gates. The top's tree came
out 78 ps shorter at its earliest register (238.9 against 317.0 ps at SS). The worst end after it
runs from ``flag_select[0]`` of group 3's request queue, clocked at 460.3 ps, 40 ps after the
registers' median of 420.4 ps, through 972 ps of write-data select to bank 2 of that group, whose
clock pin the early reading puts at 432.6 ps: -118.4 ps. The banks of group 3 hung 36 to 48 ps after
the median, against 12 to 16 ps on the 1.1 tile, and their request queues later still.

The tile's input pins also ask more setup. At SS ``bc_beat_valid`` asks 136 ps more than in 1.1,
``bc_cmd_valid`` 74 ps and ``bc_halo_valid`` 42 ps, since each valid now drives the enables of the
clock gates of its payload. The payload pins ask 2 to 8 ps more on average. These pins were not
among the failing ends at the baseline's clock stage, so their setup was met by the broadcast's
slack.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 10 26

   * - trial
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - outcome
   * - baseline, ECO stage
     - +0.3
     - +10.2
     - 96,945
     - 0 router violations, global route overflow 6 edges before the repair; kept for release 1.2
   * - A: the kit's delay cells (``HB1xp67`` to ``HB4xp67``) in hold repair at both levels, and
       setup repair after the tree on failing paths alone (``-few_cells``)
     - -94.4 after the clock stage
     - +10.0
     - not counted
     - the setup repair changed no cell, and the tile with delay cells asked up to 56 ps more setup
       at its halo pins; stopped at the clock stage
   * - B: delay cells in the top's hold repair alone, 32 scan enable pins a buffer in place of 16,
       16 leaves tried for each bank clock in place of 6
     - -36.8 after the repair on global routes
     - +10.7
     - 90,327 at the clock stage
     - hold buffers 4,056 against 5,526 at the clock stage, but 5,109 against 5,014 on the global
       routes; group 3's banks still 36 to 44 ps from the median; 11 tile scan inputs short of
       setup, where the delay cells of the scan chains cost setup at SS; stopped at global route
   * - C: up to three buffers ahead of a bank clock that no nearby leaf clocks within 10 ps of the
       median, and 32 scan enable pins a buffer
     - -26.6 after the clock stage
     - +9.5
     - not counted
     - no bank was early, so no buffer went in; the clock stage's repair again put in 7,277
       buffers and ended short of setup; stopped at the clock stage

Trial B's scan_en tree fell from 1,566 to 950 buffers, and its clock-stage hold buffers by 1,470,
but the delay cells moved the miss onto the scan inputs of the tiles, which are timed in functional
mode as well, and the route stage added as many hold buffers as before. With the time left for the
release, no further trial was run, and the baseline stands for release 1.2.

Not done
--------

The request queues of group 3 and their banks were not given an earlier clock, which the plan
rules out as a trial here (Q2), so the tree's effect on them stands. The delay cells were not tried with the scan inputs and bank pins
kept to plain buffers. The route stage's repair still sizes every cell before detailed routing
(16,075 to 17,000 cells for 462 to 473 failing ends), and the hold buffers it then adds (about
5,000) were not traced path by path.
