Tile utilization and the broadcast registers' enables (release 1.2)
===================================================================

The tile's outline is frozen at release 1.0 (1,159 sites by 372 rows, 6,286.1 um2 of rows), and the
floorplan check holds its starting utilization, the scan netlist's cell area over the row area, to
55% to 58.5%, the band of the planned 58% (finding U1). Release 1.1 started at 59.1%. Release 1.2
adds the P3 change, in which the broadcast input registers load on their valid, so 526 more flops
sit behind inferred clock gates.

Where the area went
-------------------

Each row is one synthesis of the tile (``make build/pyr_tile/synth/pyr_tile.v``). The starting
utilization is read from the floorplan stage's log where the row went on to a floorplan, and is
otherwise the synthesized area plus the scan swap's 398.5 um2 (0.0729 um2 on each of the 5,467
flops).

.. list-table::
   :header-rows: 1
   :widths: 34 9 10 15 9 12

   * - RTL and synthesis
     - cells
     - area (um2)
     - inferred gates (bits)
     - estimate slack (ps)
     - starting utilization
   * - release 1.0 (7e5ef66), default effort
     - 20,111
     - 3,245.5
     - 139 (1,507)
     - 2
     - 58.0%
   * - release 1.1 (5d2e744), default effort
     - 20,706
     - 3,319.5
     - 170
     - 1
     - 59.1% (3,718.0 um2)
   * - P3, default effort
     - 20,938
     - 3,334.2
     - 207 (2,468)
     - 0
     - 59.4% (3,732.7 um2)
   * - P3, area as the goal
     - 20,742
     - 3,317.5
     - 207
     - 2
     - 59.1%
   * - P3, best of four seeds
     - 20,558
     - 3,314.1
     - 207
     - 4
     - 59.1%
   * - P3, high effort (kept)
     - 19,480
     - 3,239.1
     - 207 (2,468)
     - 3
     - 57.9% (3,637.6 um2)

No enable keeps a hold multiplexer beside its gate. Every synthesis above reports ``0 keep a
multiplexer`` for its inferred gates, and the P3 flops take their payload straight from the port
(``cmd_q[0]`` has ``D`` on ``bc_cmd[0]`` and its clock from a gate). The enables themselves are
signals the control already had (``expanding``, ``tag_valid``) or the broadcast valids, so they add
no logic. The 31 gates that release 1.1 added cost 8.6 um2 and P3's 37 gates 10.2 um2 (0.277 um2
each). The rest of 1.1's 74 um2 came from synthesis drawing the cells anew for a changed text,
which moves the area by about 2% either way. At high effort the same RTL takes 2.9% less area with
as much slack by the estimate. The top at high effort took 49,338 cells against 48,871, so it
stays at the default.

Layout
------

Whole layouts of the tile, figures of the flow's reports after the ECO stage, with cells counted
without taps and fillers. Hold is read twice: in the flow's session with SS and FF loaded, and at FF
alone as sign-off reads it. The tile of release 1.1, rebuilt from the same flow, has the 25,905
cells of its power record and +44.8 and +12.2 ps at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 10 16 10 12

   * - tile
     - setup SS (ps)
     - hold FF (ps), both corners / FF alone
     - cells
     - cell area (um2)
   * - release 1.1, rebuilt by this flow
     - +37.8
     - +12.6 / +12.6
     - 25,905
     - 4,269.9
   * - P3, high effort (kept)
     - +41.1
     - +9.0 / +3.1
     - 24,321
     - 4,157.2
   * - the same with a hold margin of 21 ps
     - +38.4
     - +16.3 / not read
     - 28,135
     - 4,441.9
   * - the same with the kit's delay cells in hold repair
     - +38.6
     - +13.5 / +8.9
     - 23,755
     - 4,082.4

The tightest hold at FF runs from ``rsp_data`` through one port buffer into a word of the store, in
which each read-data bit fans out to 20 words. The port budgets count from the register nearest the
mean clock arrival. With both corners loaded the flow takes one register for both, and sign-off at
FF alone takes another that the clock reaches 6 ps sooner, so the same path reads +9.0 ps in the
flow and +3.1 ps at FF alone. A margin of 21 ps in place of 15 closed that gap at the cost of 3,814
hold buffers, and was dropped.

The kit's delay cells (``HB1xp67`` to ``HB4xp67``) took 566 cells and 75 um2 off the tile, but they
pad the tile's input paths with delay that grows at SS. The timing view's setup at
``bc_halo_data[23]`` rose from -28.6 to +27.6 ps, and the top built on that tile missed setup into
18 halo pins by up to 94 ps after its clock tree. The tile keeps plain buffers for hold.

Power left in the tile
----------------------

Of the flops that took every edge in release 1.1's workload (the power record of 1.1, Flops that
take every edge), the broadcast input registers held 0.72 mW of 0.90 mW and are now gated. What
remains are the control's tag registers and the decoder's bit count, 60 flops and under 0.08 mW,
which load on most steps of a pass. They were left as they are.
