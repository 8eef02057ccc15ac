Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it. A second reading of the plan added cases S1 to S6. Each finding below gives the failing
case, its severity, the fix in the specification and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With a free input order, a tile sent whole blocks the others behind its two-beat window, and one
       flat tile among incompressible ones fills its window and holds the stream, so the stall margin
       falls from 386 to about 100 cycles.
     - serious
     - The stated order is by the first block index a beat carries, tiles in index order on a tie.
       Other orders decode correctly but more slowly.
     - ``workload`` (one flat tile among incompressible ones, first-block order, ``frame_cycles``);
       ``tile_order`` (output checked only)
   * - R2
     - The collapse expanded the coarsest level with the neighbours' halo while the build mirrored it, so
       two identical frames with a seam came out about 137 instead of 100 next to the seam.
     - serious
     - The level-3 halo is exchanged in every frame and in the collapse, with one border rule for both.
     - model test of the identity case; ``identity``
   * - R3
     - The super-block tail was missing from the budget: two frames took about 6,060 cycles.
     - serious
     - The target is the interval between consecutive frames of one super-block; the tail is a figure
       of its own.
     - ``workload`` and ``backtoback`` print ``frame_cycles`` and ``superblock_tail_cycles``
   * - R4
     - At ``LANES`` = 3 decode stays input-bound at 660 cycles, so a frame needs about 1,448 cycles
       against 1,400.
     - serious
     - ``LANES`` is chosen from 1 and 2 by cell count, and 3 only with a measured cycle figure.
     - the lane record of the first synthesis; ``workload`` at the chosen value
   * - R5
     - ``ring_in`` had no ready, so a ring reset alone in mid-traffic lost every word offered during it
       and for two cycles after.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` were added; ``ring_in_ready`` comes from a register gated
       by the asynchronously asserted ring reset.
     - ``ring_reset`` (reset in mid-traffic, a write in the first ``ring_clk`` cycle after release)
   * - R6
     - ASAP7's scan flops have no reset pin, so control flops reset synchronously would still show
       ``in_ready`` high at the first edge after ``rst_n`` falls, and a beat would be lost.
     - serious
     - Logic is reset synchronously from the synchronizer output; the synchronizer keeps its
       asynchronous clear, stays off the chains and is bypassed in ``test_mode``; the ready and valid
       outputs are gated by the synchronizer output.
     - ``core_reset`` (a beat offered at the edge where ``rst_n`` falls); the four-state reset
       simulation; the scan shift simulation
   * - R7
     - After a core reset alone the core's configuration returned to reset values while the ring kept
       the written ones.
     - minor
     - The core requests a fresh copy after a reset and keeps ``in_ready`` low until it has it.
     - ``core_reset`` (a beat in the first cycle ``in_ready`` rises, with non-default gains)
   * - R8
     - Read literally, the stall held bank writes from cycle n + 1 and never served a losing write.
     - minor
     - The stall stops new requests only; queued requests, writes included, are served while it is
       held.
     - crossbar model check (a losing write); ``conflicts``
   * - R9
     - Straight-line wire lengths understated the far tile's distance, about 370 um Manhattan, and a
       conflict path through a far arbiter, about 550 um.
     - minor
     - The bank-side queue heads hold cycle n, so the conflict path stays within the bank block, and
       the decision register sits at its centre.
     - placed trial: the conflict, stall and broadcast paths at SS
   * - R10
     - Sizing the tile from the synthesized area ignored scan substitution, which raises 58% to about
       64%.
     - minor
     - The tile core is sized from the area after scan substitution.
     - the floorplan check of starting utilization
   * - S1
     - The stall froze the tiles but not the top-level registers that feed them, so a broadcast halo
       word, an input beat or a credit pulse on a frozen edge was lost or counted several times.
     - serious
     - The sequencer, the broadcast root, the input broadcast register, the credit counters and the
       tile-side request registers are clocked through gates enabled by the top's copies of the tile
       stall register, so they miss exactly the tiles' edges.
     - crossbar model check (a tile-side register pushed once); ``conflicts``; ``workload``
   * - S2
     - The header marked only a frame's first and last beats, so after a core reset in mid-traffic the
       core could take the last frame of one super-block as the first of the next.
     - serious
     - A ``start`` bit marks the first frame's first beats; after a reset or a stream error beats are
       discarded until tile 0's ``first`` beat with ``start`` set.
     - ``core_reset``; ``malformed``
   * - S3
     - With the output overlapping the next super-block, frame 0's level-0 blend waited for the output,
       and the interval from frame 0 to frame 1 came to about 2,078 cycles, leaving 22 for stalls.
     - serious
     - ``in_ready`` stays low from the last beats of a super-block until its last output beat has been
       taken, so no frame interval contains output time; the tail is reported on its own.
     - ``workload`` and ``backtoback`` (``frame_cycles``, ``superblock_tail_cycles``); ``backpressure``
   * - S4
     - The two-entry skid buffer counted two cycles of further issue but not the requests already in
       the tile's output register and the tile-side register, so a losing write could be dropped.
     - serious
     - The bank-side queue has four entries: the losing head and the three requests pushed from the
       tile-side register before the freeze. The model holds both register stages.
     - crossbar model check (queue overflow); ``conflicts``
   * - S5
     - The noise table's index was not defined, so software and hardware could fill and read it by
       different rules.
     - serious
     - The index is min(15, abs(L - A) >> ``SHIFT[k]``), with a shift register for each level.
     - model tests of the blend; ``workload`` and ``extremes`` with non-default tables and shifts
   * - S6
     - The predictor for column 0 of block rows 1 to 3 was not defined.
     - serious
     - Column 0 of rows 1 to 3 is predicted from the pixel above; the interface specification gives a
       worked block with its bits.
     - model test of the worked block; every bench run

Findings from implementation
----------------------------

These came from the first synthesis and placement, and change the plan's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The top's own logic synthesizes to about 49,000 cells against the plan's 18,000, because every
       tile port needs a tile-side register, a four-entry request queue, a return register and a
       four-entry return queue (about 21,000 flops in all).
     - minor
     - None yet. Three entries overflow in the model check, so the depths stand; the top stays within
       the sign-off ceiling. Dropping the return register would save about 1,500 flops, but changes
       the modelled read timing and the tile's input budget for ``rsp_data``.
     - the lane record and synthesis reports; crossbar model check (three entries overflow)
   * - I2
     - The broadcast root drove tile logic with no register at the tile, so the far tiles' ``bc_cmd``
       and ``bc_shift`` missed by up to 122 ps at placement, and by 223 ps in flat timing.
     - serious
     - Every ``bc_`` input is registered at the tile's edge; ``done`` alone keeps its falling edge.
     - the next placement and flat timing runs
   * - I3
     - ``out_ready``, with its 425 ps outside budget, passed three adders before a register of the
       output unit.
     - minor
     - A skid register; ``out_ready`` now selects only load enables.
     - ``backpressure``; the next placement
   * - I4
     - Every stall costs only time under all traffic the design makes: decode is the only source of
       conflicts, and a tile writes at most four words of a block pair before eight quiet cycles, so a
       losing port's queue peaks at four entries even with the stall decision held at 0. The bench
       checks data and handshakes, not cycle counts, so mutants in the decision's OR survive.
     - minor
     - None in the design. Assertions bound into the RTL check the flags, D, every S, every gate of the
       frozen domain and the queue pushes cycle by cycle, and the ``conflicts`` run must stall.
     - crossbar model check; the stall assertions (Top-level testbench, Stall assertions)

Findings from closure
---------------------

These came from a reading of the signed-off layouts and their records at 3743363.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - C1
     - The stall must freeze every tile pipeline by cycle n+3, but the bench checked only data and
       handshakes, so a stall decision that never stalls passed it, and eleven mutants survived.
     - serious
     - None in the design. A checker bound into the RTL follows the stall cycle by cycle in all twelve
       tiles and the top's frozen domain: flags in n, D in n+1, all 21 stall registers in n+2, no edge
       through any of the 610 gates of the frozen domain in n+3, the same on release, and one queue
       write for each T register loaded. The design specification now states that tile-issued
       requests stop by n+3 while queued writes drain. The assertions killed two of the top's
       survivors (the decision's OR stuck at 0, a spare return-queue enable), and a tile-level bench
       with late read data and aborts killed two of the tile's (the fine-word limit, the count of
       stale reads). Six top survivors and one tile survivor stay listed with their reasons.
     - the stall assertions and the tile bench, with their nine bad inputs (``bench-bad``); sign-off's
       extra benches
   * - C2
     - Every top chain runs through three tile chains, and the crossings at the twelve tile edges, with
       the ``scan_en`` and ``test_mode`` trees, were timed only against the tile's Liberty view.
     - serious
     - Flat timing runs the shift mode too, at SS and FF, with a table of the worst crossing of each
       tile instance. The tightest is scan-in hold in ``g_tile[6]`` at FF, +19.7 ps. The tile's view
       gives 1.5 to 37.3 ps more slack than the flat hierarchy at the scan inputs, so sign-off's
       shift-mode hold at the top is optimistic there.
     - ``checks-timing`` in both modes, and its bad input in shift mode
   * - C3
     - The four-state reset simulation ran on the synthesized netlists.
     - minor
     - It runs on the netlists written from the routed databases of both levels, with their chain
       order, hold buffers and repeaters.
     - ``checks-reset-x`` (runs ``routed-x`` and ``routed-random-1`` to 3)
   * - C4
     - Flat timing and sign-off differed by 11 ps on one bank path (+7.1 and +18.1 ps at SS).
     - serious
     - The cause is the parasitics: the flow's extraction gives 3 to 13% more wire capacitance on
       that path than sign-off's. With sign-off's extraction the flat hierarchy gives +18.1 ps, so
       the block figure is not optimistic. No design change.
     - the record of flat timing against sign-off; ``checks-path``
   * - C5
     - Figures that rest on the bank's typical-only view, its power estimate or its black-box layout
       were not marked.
     - minor
     - The README and the run records mark them as estimates.
     - the README's table; the sign-off records
   * - C6
     - The plan gave the first placement's tile and a 436.5 um top.
     - minor
     - Every floorplan number is taken from the frozen layouts of 5daa153, beside the rule that sized
       it.
     - ``scripts/measure_layout.py`` and its output
   * - C7
     - The CI script named the build's tools.
     - minor
     - The check that they are installed lies in ``tools/installed.sh``.
     - ``.ci/run``
   * - C8
     - ``make signoff`` had not run as one target.
     - serious
     - It runs every step, records each step's time and verdict, and was run from a fresh clone.
     - the runs from a fresh clone (``runs/make-signoff.rst``)

Findings from the power and area record
---------------------------------------

These came from the hand-off's constraints and from the record of release 1.0's power and cells
(Power and cells of release 1.0). The run record of the changes is Power and area recovery for
release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The hand-off constraints sourced the sign-off command's helper from a path of this machine for
       the clock arrival the port budgets count from, so the chip could not read them alone.
     - minor
     - ``make handoff`` writes the constraints of each level, mode and corner with the arrival of the
       routed layout as figures. The project's constraints are unchanged.
     - ``checks-handoff-sdc`` (both levels, both modes, SS, TT and FF, against the project's
       constraints) and its bad input
   * - P1
     - Timing-driven global placement repaired slew and load on its own and added 35,620 buffers at
       the top, 35% of the cell area, which the later stages kept.
     - minor
     - Global placement places only, and placement's repair buffers the nets that need it. The top
       ends with 6,116 fewer cells, but its power stays within 0.2 mW, since the same wires switch.
     - the cells by origin in the power record of release 1.1
   * - P2
     - 1,080 of the tile's flops took every clock edge while their data changed on under 9% of
       the edges, 1.57 mW of the tile's 5.22 mW.
     - minor
     - The expand pipeline's stages load only in an expand pass or when a step reaches them, and the
       decode accumulator only on a step, a refill or a restart. The tile falls to 5.07 mW.
     - the bench, the coverage and mutant checks of both levels, the equivalence checks
   * - P3
     - The broadcast input registers (539 flops, 0.73 mW of each tile) cannot load on their valid:
       the tile's mutant check then fails with no mutant on, since in the simulation of the RTL as
       Yosys reads it the load enable sees ``bc_cmd_valid`` a cycle apart from ``cmd_valid_q``.
     - serious
     - None at release 1.1: the fix needed a bench change, and the 10% power target stayed open with
       2.1% reached. Release 1.2 makes the change on the sound bench (d761bf6); the design's own power
       is 12.7% below release 1.0's and the pending row is gone.
     - ``runs/power-1.2.rst``; the tile's mutant check
   * - P4
     - The top clocked its tile-side registers about 50 ps (FF) after the tiles' own flops, so the
       tile outputs took 4,274 hold buffers.
     - minor
     - Each tile's clock pin takes two BUFx4f after the tree. The hold buffers move to the bank pins
       and the request queues, and the top's hold buffers stay near 12,000.
     - sign-off hold and setup of the top; the flat timing tables
   * - P5
     - The top's own power is spent in its wires: repeater trees carry 2,167 mm of its 2,404 mm of
       signal wire, from the bank corner to twelve tiles up to 400 um away, and the 80,000-cell
       target is missed with 93,439.
     - minor
     - None in this release. The bank corner and the tiles stand where the chip holds them.
     - ``signoff/pending`` (own-top-cells)
   * - P6
     - Flat timing counted the top's port budgets from a register found among all flops of the
       flat hierarchy, a tile register once the tile clocks came later, 16.7 ps after the top's own
       reference at SS, so a scan input path read -6.0 ps where the top's constraints give +9.1 ps.
     - minor
     - The flat check counts the budgets from the register of the top's own timing, as the
       hand-off does.
     - ``checks-timing`` and its bad inputs

Findings on release 1.1's bench and records
-------------------------------------------

These came from a reading of the tile bench and of the floorplan check and README of release 1.1.
The run record of B1 is Tile bench: inputs clear of the clock edge (``runs/bench-edge.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The tile bench changed the tile's inputs and the bank model's answers at the rising edge,
       and read ``done`` and the request port at that edge. In its simulator the clock gate's
       output rises after the bench's assignments of the same edge, so flops behind the gate can
       take an input at the edge that drives it: in ``late_reads`` on release 1.1, ``done`` fell at
       the edge that raised ``bc_cmd_valid`` (seen at falling edge 34 of the run), one edge
       early, and the run's figure ``tile_cycles`` was 3,854. With the broadcast input registers
       loading on their valid (P3), the tile's mutant check failed with no mutant on.
     - serious
     - The bench drives 10% of a period after each rising edge and samples its outputs 10 ps before
       the next, as the top's bench does. On release 1.1's RTL every run of both levels passes,
       ``tile_cycles`` is 3,883, and coverage and mutant verdicts are recorded with both benches.
       With the P3 change and the new bench the tile's mutant check passes.
     - ``runs/bench-edge.rst``; the tile's coverage and mutant checks
   * - U1
     - The floorplan check held the tile between 55% and 58.5% of its core, around the
       specification's starting utilization of 58%. When the tile of release 1.1 reached 59.1% on
       the outline frozen at 1.0, the band gave way to a ceiling of 62%
       (``plan_utilization_ceiling``), which relaxes the specification's figure.
     - serious
     - The band of 55% to 58.5% holds again on the frozen outline, and the ceiling is gone. With
       synthesis at high effort the tile of release 1.2 starts at 57.9% (finding R4).
     - the floorplan check and its case ``tile_over_band``; ``runs/tile-area.rst``
   * - T1
     - The README named releases by the tags ``release-1.0`` and ``release-1.1``, which the
       repository does not hold, so a clone could not find them by those names.
     - minor
     - The README names each release by its commit alone.
     - the README

Review of the plan for release 1.2
----------------------------------

The plan for release 1.2 was read against the requirements and the records of release 1.1 before
the work began. Each row names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - The one top built on a tile with broadcast-register enables (1c984f0) took 96,607 cells and
       +3.3 and +2.3 ps at sign-off, against 93,439 and +9.6 and +9.4 ps, while the cell attempts
       started from 93,439.
     - serious
     - The tile lands first and the top is rebuilt on it as the baseline of every cell trial. Its
       cost is traced in finding R1.
     - the baseline rows of ``runs/top-cells.rst``; flat timing of the release build
   * - Q2
     - Later clock arrival at the registers that launch into the bank pins and queues: queue to
       bank is the worst setup path, and later tile-side registers cost 4,274 hold buffers at 1.0.
     - serious
     - Dropped as a trial.
     - none needed
   * - Q3
     - Weights, halo data and beat data on one broadcast bus would let beats meet a command or a halo
       job, while the locked stall checks count the broadcast root's clock gates by name.
     - serious
     - Dropped. The tile's ports and pins stay those of 1.0.
     - none needed
   * - Q4
     - The P3 enables cover 526 flops, and 1.1's enables on 462 flops had already taken the tile from
       58.0% to 59.1%, so the band would fail with P3 alone.
     - serious
     - The P3 tile's starting utilization was measured first (59.4%) and the recovery sized to it;
       the tile lands at 57.9%.
     - the floorplan check on the tile that lands; ``runs/tile-area.rst``
   * - Q5
     - Hold repair trimmed until the top's sign-off just meets FF hold could leave flat scan-in hold
       negative, since the flat hierarchy reads 1.5 to 18.5 ps tighter than the tile's view.
     - serious
     - The top's hold margin is not lowered, and every kept change that moves hold, the clock tree
       or the tile is run through flat timing in both modes and corners.
     - ``checks-timing`` on the release build

Findings of release 1.2
-----------------------

These came from the trials of release 1.2 (``runs/tile-area.rst``, ``runs/top-cells.rst``,
``runs/mutants-seed2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The tile with gated broadcast registers has a clock insertion about 20 ps shorter. The top's
       tree on it came out 78 ps shorter and clocked group 3's banks and request queues 36 to 48 ps
       after the median, 173 bank write-data pins missed setup after the tree (9 ends missed on the
       1.1 tile), and the clock stage's repair added 7,901 buffers. The top went from 93,439 to
       96,945 cells.
     - serious
     - Open. Sixteen candidate leaves for each bank clock (trial B) and delay ahead of early bank
       clocks (trial C, none was early) did not change it.
     - ``runs/top-cells.rst``; ``signoff/pending`` (own-top-cells)
   * - R2
     - The port budgets count from the register nearest the mean clock arrival. The flow's session
       with SS and FF loaded takes one register for both, and sign-off at FF alone one that the
       clock reaches 6 ps sooner, so the tile's input hold reads 6 ps better in the flow than at
       sign-off (+9.0 against +3.1 ps into the store from ``rsp_data``).
     - minor
     - Measured and left. A hold margin 6 ps higher cost 3,814 buffers in the tile. The top's hold
       into the tile is judged on the tile's view and by flat timing, not by the tile's budget.
     - the tile's sign-off hold; ``runs/tile-area.rst``
   * - R3
     - The kit's delay cells in the tile's hold repair pad its input paths with delay that grows at
       SS, so the view asks up to 56 ps more setup at the halo pins, which the top then pays.
     - minor
     - The tile keeps plain buffers for hold.
     - ``runs/tile-area.rst``
   * - R4
     - Release 1.1's tile grew by 74 um2, of which its 31 new clock gates were 8.6 um2 and the enables
       no logic. The rest was synthesis drawing the cells anew for the changed text.
     - minor
     - The tile is synthesized at high effort, 2.9% less area at the same estimated slack.
     - the floorplan check; ``runs/tile-area.rst``
   * - R5
     - The top built with the flow of release 1.1 on the new tile failed flat timing in shift mode by
       -0.6 ps of hold at FF, from ``u_output.u_out.q[93]`` to ``out_data[93]``, in the ``make
       signoff`` run of ebb5af1 (functional mode +2.6 ps). The flow's repairs read SS and FF
       together, where the port budgets count from a register other than the one taken at FF
       alone, as in R2.
     - serious
     - A ports stage after the ECO stage reads FF alone and pads port paths short of 2 ps. On the
       trial build flat timing passed in both modes with +10.2 ps of FF hold (87fd95b).
     - ``checks-timing``; the ports stage's log
   * - R6
     - Sign-off's clock skew figure of the top is 119.8 ps in release 1.2 against 44.9 ps in 1.1. It
       is read over the 20,949 clock pins of the top's tree, the flops', the banks' and the tiles'
       clock pins; the top's tree on the new tile spreads the top's own flops alone from 375.2 to
       478.3 ps at SS. Which pins bound the 119.8 ps was not read out.
     - minor
     - Measured and left: no sign-off bar reads the figure, and the specification's skew across the
       hierarchy, measured flat over every flop and bank, is 84.2 ps at SS and 76.2 ps at FF
       against 100. Its cause is the tree of finding R1.
     - ``checks-timing``; ``runs/clock-insertion-ebb5af1.txt``; ``runs/make-signoff-1.2.rst``
   * - M1
     - The design's bench raises ``out_ready`` whether or not ``out_valid`` is high, so an output
       unit that waits for ``out_ready`` before it offers a beat passed every run (mutant 14 at
       seed 2).
     - serious
     - The probe bench, an extra bench of the top, holds ``out_ready`` low until ``out_valid`` rises.
     - ``make probe``, ``make probe-bad``; the top's mutant check
   * - M2
     - Sign-off tries the top's survivors for equivalence on the flattened top with its twelve tiles,
       which is killed (-9) at its time-out or when memory runs out.
     - minor
     - ``signoff/pending`` row with a ``tool:`` reason; the testbench notes trace each survivor that
       was not proved.
     - ``tb/README.rst``, Mutants at seed 2
